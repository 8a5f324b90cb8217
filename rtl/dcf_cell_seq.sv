// ============================================================================
// dcf_cell_seq.sv
// FFT input port, symbol tags and carrier sequencing
// ============================================================================

module dcf_cell_seq
  import dcf_pkg::*;
#(
  parameter int FI_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // FFT input port
  input  logic                  fft_in_valid,
  output logic                  fft_in_ready,
  input  logic [11:0]           fft_in_a_re,
  input  logic [11:0]           fft_in_a_im,
  input  logic [11:0]           fft_in_b_re,
  input  logic [11:0]           fft_in_b_im,
  input  logic [12:0]           fft_in_carrier,

  // symbol tags
  input  logic                  tag_push,
  input  symbol_tag_t           tag,
  output logic                  tag_missing,
  output logic                  tag_overflow,

  // cycle 1 to the pilot estimators
  output logic                  cell_valid,
  output logic [11:0]           cell_a_re,
  output logic [11:0]           cell_a_im,
  output logic [11:0]           cell_b_re,
  output logic [11:0]           cell_b_im,
  output logic [7:0]            cell_recip,

  // cycle 2 to the pilot estimators and interpolators
  output logic                  ctrl_valid,
  output logic                  ctrl_negate,
  output logic                  ctrl_write,
  output logic [11:0]           ctrl_grid,
  output logic                  ctrl_head,
  output logic [2:0]            ctrl_slot,
  output logic                  ctrl_start,
  output logic                  ctrl_shift,
  output logic                  ctrl_clear,
  output logic                  ctrl_fetch,
  output logic [11:0]           ctrl_fetch_grid,
  output logic                  ctrl_fetch_valid,
  output logic                  ctrl_hold,
  output logic                  ctrl_hold_load,
  output logic [1:0]            ctrl_move_a,
  output logic [1:0]            ctrl_move_b,

  // cycle 3 to the interpolators
  output logic [12*FI_TAPS-1:0] weights,

  // rotator operation entering stage F, to the pilot estimators
  output logic                  turn_head,
  output logic [2:0]            turn_slot,
  output logic                  turn_down,
  output logic [8:0]            turn_angle_a,
  output logic [8:0]            turn_angle_b,

  // cycle 6 to the combiner
  output logic                  comb_valid,
  output logic [12:0]           comb_carrier,
  input  logic                  cell_done
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CENTER    = (FI_TAPS - 1) / 2;
  localparam int POSITIONS = 24 * (FI_TAPS - 1) + 1;
  localparam int ROWS      = 2 ** $clog2(POSITIONS);

  localparam logic [7:0]  RECIP_P2 = 8'd230;

  // Reference register at carrier 0, with w(k) in bit 0. The sequence runs
  // over the carriers of the extended mode, so carrier 0 of 8K takes w(48),
  // the state 48 steps after all ones.
  localparam logic [10:0] PRBS_START    = 11'h7ff;
  localparam logic [10:0] PRBS_START_8K = 11'h37f;

  // Phases are in 2^-13 turn. 2^(3 - size) Kmax/2 is 3408 in every size,
  // and 8 is the rounding offset of the 9-bit angle.
  localparam logic [12:0] HALF_BAND   = 13'd3408;
  localparam logic [12:0] ANGLE_ROUND = 13'd8;

  // head scan: phase of slot 0 at S = 1 with the offset, and the last slot
  localparam logic [12:0] FIRST_HEAD  = 13'(8192 - 3408 + 8);
  localparam logic [2:0]  LAST_SLOT   = 3'(FI_TAPS - 1);

  // 1/A of the scattered and edge pilots, in units of 2^-8
  function automatic logic [7:0] recip_of(input logic [2:0] pilot);
    case (pilot)
      3'd0, 3'd1: recip_of = 8'd192;
      3'd2, 3'd3: recip_of = 8'd146;
      default:    recip_of = 8'd110;
    endcase
  endfunction

  // log2(Dx / 3)
  function automatic logic [1:0] spacing_of(input logic [2:0] pilot);
    case (pilot)
      3'd0:       spacing_of = 2'd0;
      3'd1, 3'd2: spacing_of = 2'd1;
      3'd3, 3'd4: spacing_of = 2'd2;
      3'd7:       spacing_of = 2'd1;
      default:    spacing_of = 2'd3;
    endcase
  endfunction

  // Dy - 1
  function automatic logic [3:0] period_mask_of(input logic [2:0] pilot);
    case (pilot)
      3'd1, 3'd3, 3'd5: period_mask_of = 4'd1;
      3'd7:             period_mask_of = 4'd15;
      default:          period_mask_of = 4'd3;
    endcase
  endfunction

  // Lagrange weight in units of 2^-10, position in 1/24 grid spacings from tap 0
  function automatic logic [11:0] lagrange(input int tap, input int position);
    longint numerator;
    longint denominator;
    longint twice;
    longint quotient;
    numerator   = 1;
    denominator = 1;
    for (int node = 0; node < FI_TAPS; node++) begin
      if (node != tap) begin
        numerator   = numerator * (longint'(position) - 24 * longint'(node));
        denominator = denominator * (24 * (longint'(tap) - longint'(node)));
      end
    end
    if (denominator < 0) begin
      numerator   = -numerator;
      denominator = -denominator;
    end
    twice = 2 * (numerator * 1024) + denominator;
    if (twice >= 0) begin
      quotient = twice / (2 * denominator);
    end else begin
      quotient = -((-twice + 2 * denominator - 1) / (2 * denominator));
    end
    lagrange = quotient[11:0];
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        ready_q;
  logic        ready_seen;
  logic        in_valid;
  logic [12:0] in_carrier;
  logic [11:0] in_a_re;
  logic [11:0] in_a_im;
  logic [11:0] in_b_re;
  logic [11:0] in_b_im;
  logic        accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid   <= fft_in_valid;
      ready_seen <= ready_q;
    end
  end

  // The cell is read only in the cycle after its handshake, when accepted is
  // high, so the data registers load on the handshake alone.
  logic port_clock;

  dcf_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (fft_in_valid & ready_q),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    in_carrier <= fft_in_carrier;
    in_a_re    <= fft_in_a_re;
    in_a_im    <= fft_in_a_im;
    in_b_re    <= fft_in_b_re;
    in_b_im    <= fft_in_b_im;
  end

  assign accepted     = in_valid & ready_seen;
  assign fft_in_ready = ready_q;

  // ==========================================================================
  // Tag FIFO
  // ==========================================================================

  typedef struct packed {
    logic       frame_start;
    logic [1:0] kind;
    logic [3:0] index;
    logic       pn;
    logic [1:0] fft_size;
    logic [2:0] pilot;
    logic [1:0] move_a;
    logic [1:0] move_b;
  } entry_t;

  // Eight entries hold the six tags of a 1K frame that can wait behind a kept
  // 8K symbol and the void symbol of a sample reset after it, with two to
  // spare for the engine's latency. The entries shift toward the head, so
  // the head is read from a register at carrier 0.
  localparam int TAGS = 8;

  entry_t     entries [TAGS];
  entry_t     incoming;
  logic [3:0] count;
  logic [3:0] write_index;
  entry_t     head;
  logic       have_tag;
  logic       pop;
  logic       push_taken;

  assign head        = entries[0];
  assign have_tag    = (count != 4'd0);
  assign push_taken  = tag_push & ((count != 4'(TAGS)) | pop);
  assign write_index = count - {3'd0, pop};

  assign incoming.frame_start = tag.frame_start;
  assign incoming.kind        = tag.kind;
  assign incoming.index       = tag.index[3:0];
  assign incoming.pn          = tag.pn;
  assign incoming.fft_size    = tag.fft_size;
  assign incoming.pilot       = tag.pilot;
  assign incoming.move_a      = tag.move_a;
  assign incoming.move_b      = tag.move_b;

  logic tag_clock;

  dcf_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (tag_push | pop),
    .scan_en (scan_en),
    .gclk    (tag_clock)
  );

  for (genvar slot = 0; slot < TAGS - 1; slot++) begin : g_tag
    always_ff @(posedge tag_clock) begin
      if (push_taken && (write_index == 4'(slot))) begin
        entries[slot] <= incoming;
      end else if (pop) begin
        entries[slot] <= entries[slot + 1];
      end
    end
  end

  always_ff @(posedge tag_clock) begin
    if (push_taken && (write_index == 4'(TAGS - 1))) begin
      entries[TAGS - 1] <= incoming;
    end
  end

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 4'd0;
      tag_overflow <= 1'b0;
    end else begin
      count <= count + {3'd0, push_taken} - {3'd0, pop};
      if (tag_push & ~push_taken) begin
        tag_overflow <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Symbol start and configuration
  // ==========================================================================

  logic        cfg_loaded;
  logic [1:0]  cfg_fft_size;
  logic [2:0]  cfg_pilot;

  logic        start;
  logic        keep_symbol;
  logic        load;
  logic        clear;
  logic [2:0]  pilot_now;

  assign start       = accepted & (in_carrier == 13'd0);
  assign pop         = start & have_tag;
  assign keep_symbol = have_tag & (head.kind != SYM_VOID);

  // Every kept symbol takes the size and pattern of its own frame from its
  // tag, whatever the configuration unit holds by the time it arrives.
  assign load        = start & keep_symbol;
  assign clear       = load & (~cfg_loaded | (head.fft_size != cfg_fft_size) | (head.pilot != cfg_pilot));
  assign pilot_now   = load ? head.pilot : cfg_pilot;

  logic symbol_clock;

  dcf_clock_gate u_symbol_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (symbol_clock)
  );

  always_ff @(posedge symbol_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded   <= 1'b0;
      cfg_fft_size <= 2'd0;
      cfg_pilot    <= 3'd0;
    end else if (load) begin
      cfg_loaded   <= 1'b1;
      cfg_fft_size <= head.fft_size;
      cfg_pilot    <= head.pilot;
    end
  end

  // band and grid limits of the configuration in use
  logic [12:0] kmax;
  logic [11:0] grid_third;
  logic [11:0] grid_last;
  logic [11:0] shift_limit;
  logic [4:0]  phase_step;
  logic [3:0]  period_mask;

  // The limits come from the held configuration, which changes only at the
  // end of carrier 0. None of them matters at carrier 0 (no cell is at Kmax,
  // fetch is forced and the window does not shift), and this keeps the tag
  // FIFO read off their compares.
  assign kmax        = 13'd852 << cfg_fft_size;
  assign grid_third  = 12'd284 << cfg_fft_size;
  assign grid_last   = grid_third >> spacing_of(cfg_pilot);
  assign shift_limit = grid_last - 12'(FI_TAPS - 1 - CENTER);
  assign phase_step  = 5'd8 >> spacing_of(pilot_now);
  assign period_mask = period_mask_of(pilot_now);

  // ==========================================================================
  // Carrier position
  // ==========================================================================

  logic        sym_active;
  logic        sym_p2;
  logic        sym_hold;
  logic [3:0]  sym_index;
  logic        sym_pn;
  logic [12:0] expect_carrier;
  logic [1:0]  third;
  logic [4:0]  phase;
  logic [11:0] grid;
  logic [11:0] first;
  logic [2:0]  slot;
  logic        shift_due;
  logic [10:0] prbs;
  logic [11:0] fill;

  logic        cur_p2;
  logic        cur_hold;
  logic [3:0]  cur_index;
  logic        cur_pn;
  logic [1:0]  cur_third;
  logic [4:0]  cur_phase;
  logic [11:0] cur_grid;
  logic [11:0] cur_first;
  logic [2:0]  cur_slot;
  logic        cur_shift;
  logic [10:0] cur_prbs;
  logic [11:0] fill_now;
  logic        keep;

  always_comb begin
    if (start) begin
      cur_p2    = (head.kind == SYM_P2);
      cur_hold  = (head.kind == SYM_P2) & head.frame_start;
      cur_index = head.index;
      cur_pn    = head.pn;
      cur_third = 2'd0;
      cur_phase = 5'd0;
      cur_grid  = 12'd0;
      cur_first = 12'd0;
      cur_slot  = 3'd0;
      cur_shift = 1'b0;
      cur_prbs  = (head.fft_size == FFT_8K) ? PRBS_START_8K : PRBS_START;
    end else begin
      cur_p2    = sym_p2;
      cur_hold  = sym_hold;
      cur_index = sym_index;
      cur_pn    = sym_pn;
      cur_third = third;
      cur_phase = phase;
      cur_grid  = grid;
      cur_first = first;
      cur_slot  = slot;
      cur_shift = shift_due;
      cur_prbs  = prbs;
    end
  end

  assign keep     = start ? keep_symbol : (accepted & sym_active & (in_carrier == expect_carrier));
  assign fill_now = clear ? 12'd0 : fill;

  // ==========================================================================
  // Carrier class and reference sign
  // ==========================================================================

  logic       at_kmax;
  logic       on_grid;
  logic       scattered;
  logic       pilot;
  logic       grid_write;
  logic       negate;
  logic       fill_step;
  logic [7:0] recip;

  assign at_kmax    = (in_carrier == kmax);
  assign on_grid    = (cur_phase == 5'd0);
  assign scattered  = on_grid & (((cur_grid[3:0] ^ cur_index) & period_mask) == 4'd0);
  assign pilot      = cur_p2 ? ((cur_third == 2'd0) | at_kmax) : (scattered | start | at_kmax);
  assign grid_write = pilot & on_grid & (cur_p2 | (cur_grid < fill_now));
  assign negate     = cur_prbs[0] ^ cur_pn;
  assign fill_step  = keep & grid_write & cur_p2 & (cur_grid == fill_now);
  assign recip      = cur_p2 ? RECIP_P2 : recip_of(pilot_now);

  // ==========================================================================
  // Window control
  // ==========================================================================

  logic [11:0] fill_next;
  logic [11:0] fetch_grid;
  logic        fetch;
  logic        fetch_valid;
  logic [7:0]  position;

  assign fill_next   = fill_now + {11'd0, fill_step};
  assign fetch_grid  = cur_first + 12'(FI_TAPS);
  assign fetch       = start | (cur_shift & (fetch_grid <= grid_last));
  assign fetch_valid = (fetch_grid < fill_next);
  assign position    = (cur_slot == 3'(FI_TAPS - 1)) ? 8'(24 * (FI_TAPS - 1)) :
                       8'(24 * cur_slot) + {3'd0, cur_phase};

  // ==========================================================================
  // Next carrier
  // ==========================================================================

  logic [5:0]  phase_sum;
  logic        grid_step;
  logic [11:0] grid_next;
  logic        shift_next;

  assign phase_sum  = {1'b0, cur_phase} + {1'b0, phase_step};
  assign grid_step  = (phase_sum == 6'd24);
  assign grid_next  = cur_grid + {11'd0, grid_step};
  assign shift_next = grid_step & (grid_next > 12'(CENTER)) & (grid_next <= shift_limit);

  // the carrier position and the stage 1 registers load with each kept cell
  logic stage1_clock;

  dcf_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_active <= 1'b0;
    end else if (accepted) begin
      sym_active <= keep & ~at_kmax;
    end
  end

  always_ff @(posedge stage1_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 12'd0;
    end else begin
      fill <= fill_next;
    end
  end

  always_ff @(posedge stage1_clock) begin
    sym_p2         <= cur_p2;
    sym_hold       <= cur_hold;
    sym_index      <= cur_index;
    sym_pn         <= cur_pn;
    expect_carrier <= in_carrier + 13'd1;
    third          <= (cur_third == 2'd2) ? 2'd0 : cur_third + 2'd1;
    phase          <= grid_step ? 5'd0 : phase_sum[4:0];
    grid           <= grid_next;
    first          <= cur_first + {11'd0, shift_next};
    slot           <= cur_slot + {2'd0, grid_step & ~shift_next};
    shift_due      <= shift_next;
    prbs           <= {cur_prbs[0] ^ cur_prbs[2], cur_prbs[10:1]};
  end

  // ==========================================================================
  // Accumulated move
  // ==========================================================================

  // Per branch, triple holds 3 S and origin the phase of grid point 0 plus
  // the rounding offset of the angle, both modulo 2^13. Grid point g of a
  // symbol then has the phase origin + g step, with step = Dx 2^(3 - size) S.
  // step is a register, so it holds the new symbol's value from cycle 3 of
  // carrier 0 on.
  logic        turn_start;
  logic [2:0]  ramp_shift;
  logic [12:0] head_step;
  logic [1:0]  move       [2];
  logic [12:0] triple     [2];
  logic [12:0] origin     [2];
  logic [12:0] step       [2];
  logic [12:0] write_ramp [2];
  logic [12:0] fetch_ramp [2];

  assign turn_start = start & keep_symbol;
  assign ramp_shift = 3'(spacing_of(cfg_pilot)) + 3'd3 - {1'b0, cfg_fft_size};
  assign head_step  = 13'd3 << ramp_shift;
  assign move[0]    = head.move_a;
  assign move[1]    = head.move_b;

  // Triple, origin and the configuration change only with a kept carrier 0,
  // which is followed by ctrl_valid and ctrl_start a cycle later, so step
  // loads then. Before the first symbol step is not read.
  logic step_clock;

  dcf_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (ctrl_valid & ctrl_start),
    .scan_en (scan_en),
    .gclk    (step_clock)
  );

  for (genvar branch = 0; branch < 2; branch++) begin : g_move
    always_ff @(posedge step_clock) begin
      step[branch] <= triple[branch] << ramp_shift;
    end

    always_ff @(posedge symbol_clock or negedge rst_n) begin
      if (!rst_n) begin
        triple[branch] <= 13'd0;
        origin[branch] <= ANGLE_ROUND;
      end else if (turn_start) begin
        if (head.frame_start) begin
          triple[branch] <= 13'd0;
          origin[branch] <= ANGLE_ROUND;
        end else if (move[branch] == 2'b01) begin
          triple[branch] <= triple[branch] + 13'd3;
          origin[branch] <= origin[branch] - HALF_BAND;
        end else if (move[branch] == 2'b11) begin
          triple[branch] <= triple[branch] - 13'd3;
          origin[branch] <= origin[branch] + HALF_BAND;
        end
      end
    end
  end

  // ==========================================================================
  // Input credit
  // ==========================================================================

  // Ready is raised for one cycle at a time, so a handshake is always seen
  // through the port register before ready can rise again. Only a kept cell
  // starts the gap, so the cells of a void symbol are taken every other cycle
  // and an 8K void symbol holds the port for 13,634 cycles.
  logic [1:0] outstanding;
  logic [1:0] outstanding_next;
  logic [2:0] gap;
  logic [2:0] gap_next;

  assign outstanding_next = outstanding + {1'b0, keep} - {1'b0, cell_done};
  assign gap_next         = keep ? 3'd6 : (gap - {2'd0, gap != 3'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      gap         <= 3'd0;
      ready_q     <= 1'b0;
      tag_missing <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      gap         <= gap_next;
      ready_q     <= ~ready_q & (gap_next == 3'd0) & (outstanding_next <= 2'd1);
      tag_missing <= start & ~have_tag;
    end
  end

  // ==========================================================================
  // Cycle 1 outputs
  // ==========================================================================

  assign cell_valid = keep;
  assign cell_a_re  = in_a_re;
  assign cell_a_im  = in_a_im;
  assign cell_b_re  = in_b_re;
  assign cell_b_im  = in_b_im;
  assign cell_recip = recip;

  // ==========================================================================
  // Stage 1 registers
  // ==========================================================================

  logic [7:0]  position_s1;
  logic [12:0] carrier_s1;
  logic [8:0]  write_angle_a_s1;
  logic [8:0]  write_angle_b_s1;

  always_ff @(posedge stage1_clock) begin
    ctrl_negate      <= negate;
    ctrl_write       <= grid_write;
    ctrl_grid        <= cur_grid;
    ctrl_head        <= grid_write & (cur_grid < 12'(FI_TAPS));
    ctrl_slot        <= cur_slot;
    ctrl_start       <= start;
    ctrl_shift       <= cur_shift;
    ctrl_clear       <= clear;
    ctrl_fetch       <= fetch;
    ctrl_fetch_grid  <= fetch_grid;
    ctrl_fetch_valid <= fetch_valid;
    ctrl_hold        <= cur_hold;
    ctrl_hold_load   <= cur_hold & pilot;
    ctrl_move_a      <= (start & ~head.frame_start) ? move[0] : 2'b00;
    ctrl_move_b      <= (start & ~head.frame_start) ? move[1] : 2'b00;
    write_angle_a_s1 <= write_ramp[0][12:4];
    write_angle_b_s1 <= write_ramp[1][12:4];
    position_s1      <= position;
    carrier_s1       <= in_carrier;
  end

  // ==========================================================================
  // Stage 2: interpolation weights
  // ==========================================================================

  // Rows past the last position are never addressed and hold zero.
  wire [12*FI_TAPS-1:0] weight_table [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar tap = 0; tap < FI_TAPS; tap++) begin : g_tap
      localparam logic [11:0] WEIGHT = (row < POSITIONS) ? lagrange(tap, row) : 12'd0;
      assign weight_table[row][12*tap +: 12] = WEIGHT;
    end
  end

  logic        stage2_clock;
  logic        start_s2;
  logic        fetch_s2;
  logic        fetch_s3;
  logic [12:0] carrier_s2;
  logic [12:0] carrier_s3;
  logic [12:0] carrier_s4;
  logic        valid_s2;
  logic        valid_s3;
  logic        valid_s4;

  dcf_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (ctrl_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    weights    <= weight_table[position_s1[$clog2(ROWS)-1:0]];
    carrier_s2 <= carrier_s1;
    fetch_s2   <= ctrl_fetch;
    start_s2   <= ctrl_start;
  end

  // ==========================================================================
  // Carrier to the combiner
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_valid <= 1'b0;
      valid_s2   <= 1'b0;
      valid_s3   <= 1'b0;
      valid_s4   <= 1'b0;
      comb_valid <= 1'b0;
    end else begin
      ctrl_valid <= keep;
      valid_s2   <= ctrl_valid;
      valid_s3   <= valid_s2;
      valid_s4   <= valid_s3;
      comb_valid <= valid_s4;
    end
  end

  logic stage3_clock;
  logic stage4_clock;
  logic stage5_clock;

  dcf_clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (valid_s2),
    .scan_en (scan_en),
    .gclk    (stage3_clock)
  );

  dcf_clock_gate u_stage4_gate (
    .clk     (clk),
    .enable  (valid_s3),
    .scan_en (scan_en),
    .gclk    (stage4_clock)
  );

  dcf_clock_gate u_stage5_gate (
    .clk     (clk),
    .enable  (valid_s4),
    .scan_en (scan_en),
    .gclk    (stage5_clock)
  );

  always_ff @(posedge stage3_clock) begin
    carrier_s3 <= carrier_s2;
    fetch_s3   <= fetch_s2;
  end

  always_ff @(posedge stage4_clock) begin
    carrier_s4 <= carrier_s3;
  end

  always_ff @(posedge stage5_clock) begin
    comb_carrier <= carrier_s4;
  end

  // ==========================================================================
  // Rotator schedule
  // ==========================================================================

  // Stage F of each branch rotator takes the store write of a cell in its
  // cycle 3 and the prefetch in its cycle 5, and operations must be two
  // cycles apart. A head operation, which turns head slot j by plus or minus
  // one sample of move into the copies used when the next symbol starts with
  // a move, therefore only enters when no cell is in cycles 1 to 5.
  logic        scan_restart;
  logic        scan_issue;
  logic        scan_busy;
  logic        scan_ready;
  logic [2:0]  scan_slot;
  logic        scan_down;
  logic [2:0]  scan_drain;
  logic [12:0] scan_phase;

  // The write ramp is loaded in cycle 2 of carrier 0 and the fetch ramp in
  // cycle 3, once step holds the new symbol's value, which is early enough
  // because the first prefetch angle is taken in cycle 4 and the next
  // carrier is 8 cycles away.
  logic write_ramp_clock;
  logic fetch_ramp_clock;

  dcf_clock_gate u_write_ramp_gate (
    .clk     (clk),
    .enable  ((ctrl_valid & ctrl_start) | (keep & grid_step)),
    .scan_en (scan_en),
    .gclk    (write_ramp_clock)
  );

  dcf_clock_gate u_fetch_ramp_gate (
    .clk     (clk),
    .enable  ((valid_s2 & start_s2) | (valid_s3 & fetch_s3)),
    .scan_en (scan_en),
    .gclk    (fetch_ramp_clock)
  );

  for (genvar branch = 0; branch < 2; branch++) begin : g_ramp
    logic [12:0] taps_step;

    assign taps_step = 13'(step[branch] * FI_TAPS);

    always_ff @(posedge write_ramp_clock) begin
      if (ctrl_valid & ctrl_start) begin
        write_ramp[branch] <= origin[branch];
      end else begin
        write_ramp[branch] <= write_ramp[branch] + step[branch];
      end
    end

    always_ff @(posedge fetch_ramp_clock) begin
      if (valid_s2 & start_s2) begin
        fetch_ramp[branch] <= origin[branch] + taps_step;
      end else begin
        fetch_ramp[branch] <= fetch_ramp[branch] + step[branch];
      end
    end
  end

  // head operations: slot 1 forward, slot 1 back, ..., slot T - 1 back
  assign scan_restart = ctrl_valid & (ctrl_clear | (ctrl_head & (ctrl_grid != 12'd0)) |
                        (ctrl_start & ((ctrl_move_a != 2'b00) | (ctrl_move_b != 2'b00))));
  assign scan_issue   = scan_busy & ~turn_head & ~accepted & ~ctrl_valid & ~valid_s2 &
                        ~valid_s3 & ~valid_s4;
  assign scan_ready   = ~scan_busy & ~turn_head & (scan_drain == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy  <= 1'b0;
      scan_slot  <= 3'd1;
      scan_down  <= 1'b0;
      scan_drain <= 3'd0;
      turn_head  <= 1'b0;
    end else begin
      turn_head <= scan_issue;
      if (scan_restart) begin
        scan_busy <= 1'b1;
        scan_slot <= 3'd1;
        scan_down <= 1'b0;
      end else if (scan_issue) begin
        scan_down <= ~scan_down;
        if (scan_down) begin
          scan_slot <= scan_slot + 3'd1;
        end
        if (scan_down & (scan_slot == LAST_SLOT)) begin
          scan_busy <= 1'b0;
        end
      end
      if (turn_head) begin
        scan_drain <= 3'd5;
      end else if (scan_drain != 3'd0) begin
        scan_drain <= scan_drain - 3'd1;
      end
    end
  end

  logic head_scan_clock;

  dcf_clock_gate u_head_scan_gate (
    .clk     (clk),
    .enable  (scan_restart | scan_issue),
    .scan_en (scan_en),
    .gclk    (head_scan_clock)
  );

  always_ff @(posedge head_scan_clock) begin
    if (scan_restart) begin
      scan_phase <= FIRST_HEAD + head_step;
    end else if (scan_issue & scan_down) begin
      scan_phase <= scan_phase + head_step;
    end
    if (scan_issue) begin
      turn_slot <= scan_slot;
      turn_down <= scan_down;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_valid) begin
      turn_angle_a <= ctrl_start ? origin[0][12:4] : write_angle_a_s1;
      turn_angle_b <= ctrl_start ? origin[1][12:4] : write_angle_b_s1;
    end else if (valid_s3) begin
      turn_angle_a <= fetch_ramp[0][12:4];
      turn_angle_b <= fetch_ramp[1][12:4];
    end else begin
      turn_angle_a <= scan_phase[12:4];
      turn_angle_b <= scan_phase[12:4];
    end
  end

  // the copies must be complete before a symbol starts with a move
  always_ff @(posedge clk) begin
    if (rst_n && ctrl_valid && ctrl_start && !ctrl_clear &&
        (ctrl_move_a != 2'b00 || ctrl_move_b != 2'b00)) begin
      assert (scan_ready);
    end
  end

endmodule
