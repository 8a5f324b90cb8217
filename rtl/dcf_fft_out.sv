// ============================================================================
// dcf_fft_out.sv
// Frame start, pair output to the FFT and symbol tags
// ============================================================================

module dcf_fft_out (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  p1_found_a,
  input  logic [15:0]           p1_index_a,
  input  logic                  p1_found_b,
  input  logic [15:0]           p1_index_b,
  input  logic                  drot_valid_a,
  input  logic [15:0]           drot_n_a,
  input  logic                  drot_valid_b,
  input  logic [15:0]           drot_n_b,
  input  logic                  sample_in_reset,
  input  dcf_pkg::frame_cfg_t   frame_cfg,
  output logic                  p1_accept,

  output logic                  timing_start_a,
  output logic                  timing_start_b,
  output logic [15:0]           timing_index_a,
  output logic [15:0]           timing_index_b,
  output logic                  timing_stop,

  input  logic                  available_a,
  input  logic                  available_b,
  input  logic                  not_empty_a,
  input  logic                  not_empty_b,
  input  logic                  overflow_a,
  input  logic                  overflow_b,
  output logic                  take,
  output logic                  take_zero,
  input  logic [11:0]           sample_a_re,
  input  logic [11:0]           sample_a_im,
  input  logic [1:0]            sample_a_move,
  input  logic [11:0]           sample_b_re,
  input  logic [11:0]           sample_b_im,
  input  logic [1:0]            sample_b_move,

  output logic                  fft_out_valid,
  input  logic                  fft_out_ready,
  output logic [11:0]           fft_out_a_re,
  output logic [11:0]           fft_out_a_im,
  output logic [11:0]           fft_out_b_re,
  output logic [11:0]           fft_out_b_im,
  output logic                  fft_out_symbol,

  output logic                  tag_push,
  output dcf_pkg::symbol_tag_t  tag,

  output logic                  branch_missing,
  output logic                  fft_overrun,
  output logic                  void_symbol
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;

  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_DRAIN  = 2'd1;
  localparam logic [1:0] MODE_PAD    = 2'd2;

  localparam logic [15:0] TIMEOUT_SAMPLES = 16'd544;

  // ==========================================================================
  // Second P1 window
  // ==========================================================================

  logic [1:0]  state;
  logic        first_b;
  logic [15:0] first_index;
  logic        launch;
  logic        frame_load;
  logic        go;
  logic        queued;
  logic        cut;

  logic        accept;
  logic [15:0] pair_distance;
  logic        pair_in_span;
  logic        other_found;
  logic [15:0] other_index;
  logic [15:0] other_distance;
  logic        other_in_span;
  logic        retime;
  logic        first_valid;
  logic [15:0] first_n;
  logic [15:0] elapsed;
  logic        timeout;
  logic        abort;
  logic        settle;

  assign accept        = (state == IDLE) & ~sample_in_reset & (p1_found_a | p1_found_b);
  assign pair_distance = p1_index_b - p1_index_a;
  assign pair_in_span  = (pair_distance[15:9] == 7'h00)
                       | ((pair_distance[15:9] == 7'h7F) & (pair_distance[8:0] != 9'd0));

  assign other_found    = first_b ? p1_found_a : p1_found_b;
  assign other_index    = first_b ? p1_index_a : p1_index_b;
  assign other_distance = other_index - first_index;
  assign other_in_span  = (other_distance[15:9] == 7'h00)
                        | ((other_distance[15:9] == 7'h7F) & (other_distance[8:0] != 9'd0));

  assign abort   = sample_in_reset & (state != IDLE);
  assign retime  = (state == WAIT) & ~abort & other_found & other_in_span;

  // samples counted on the branch that found its P1 first
  assign first_valid = first_b ? drot_valid_b : drot_valid_a;
  assign first_n     = first_b ? drot_n_b : drot_n_a;
  assign elapsed     = first_n - first_index;
  assign timeout     = (state == WAIT) & ~abort & ~retime & first_valid & (elapsed >= TIMEOUT_SAMPLES);

  assign settle = launch | frame_load | timing_start_a | timing_start_b;

  // ==========================================================================
  // Frame parameters
  // ==========================================================================

  logic [1:0]  fft_code;
  logic [2:0]  pilot_code;
  logic [12:0] symbol_last;
  logic [12:0] fft_last;
  logic [4:0]  p2_symbols;
  logic [4:0]  cfg_p2_symbols;

  logic        frame_clock;

  assign cfg_p2_symbols = 5'd16 >> frame_cfg.fft_size;
  assign fft_last       = 13'((14'd1024 << fft_code) - 14'd1);
  assign p2_symbols     = 5'd16 >> fft_code;

  dcf_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    fft_code    <= frame_cfg.fft_size;
    pilot_code  <= frame_cfg.pilot;
    symbol_last <= 13'(cfg_p2_symbols) + frame_cfg.data_symbols - 13'd1;
  end

  // ==========================================================================
  // Pair counting
  // ==========================================================================

  logic [1:0]  mode;
  logic [1:0]  drain_hold;
  logic [12:0] pair_count;
  logic [12:0] symbol_index;
  logic [1:0]  occupancy;
  logic        can_take;
  logic        first_take;
  logic        last_take;
  logic        drain_end;
  logic        held;
  logic        frame_end;
  logic        cut_end;
  logic        fire;

  always_comb begin
    case (mode)
      MODE_DRAIN: can_take = not_empty_a & not_empty_b;
      MODE_PAD:   can_take = 1'b1;
      default:    can_take = available_a & available_b;
    endcase
  end

  assign cut        = mode != MODE_NORMAL;
  assign take       = go & (occupancy != 2'd2) & can_take;
  assign first_take = take & (pair_count == 13'd0);
  assign last_take  = take & (pair_count == fft_last);
  assign drain_end  = go & (mode == MODE_DRAIN) & (drain_hold == 2'd0) & ~(not_empty_a & not_empty_b);
  assign held       = (pair_count != 13'd0) | not_empty_a | not_empty_b;
  assign frame_end  = last_take & (symbol_index == symbol_last) & ~cut;
  assign cut_end    = last_take & ((symbol_index == symbol_last) | (mode == MODE_PAD)) & cut;
  assign fire       = fft_out_valid & fft_out_ready;

  // Once a new frame has flushed the aligners, they hold none of the cut
  // symbol, so its remaining pairs are zeros and its takes read nothing.
  assign take_zero = queued;

  // ==========================================================================
  // Control
  // ==========================================================================

  // the P1 indices change only at an accepted P1 and at a retime
  logic index_clock;

  dcf_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (accept | retime),
    .scan_en (scan_en),
    .gclk    (index_clock)
  );

  always_ff @(posedge index_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_b        <= 1'b0;
      first_index    <= 16'd0;
      timing_index_a <= 16'd0;
      timing_index_b <= 16'd0;
    end else if (accept) begin
      first_b        <= ~p1_found_a;
      first_index    <= p1_found_a ? p1_index_a : p1_index_b;
      timing_index_a <= p1_found_a ? p1_index_a : p1_index_b;
      timing_index_b <= p1_found_a ? p1_index_a : p1_index_b;
      if (p1_found_a && p1_found_b && pair_in_span) begin
        timing_index_b <= p1_index_b;
      end
    end else if (retime) begin
      if (first_b) begin
        timing_index_a <= other_index;
      end else begin
        timing_index_b <= other_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      launch         <= 1'b0;
      frame_load     <= 1'b0;
      queued         <= 1'b0;
      timing_start_a <= 1'b0;
      timing_start_b <= 1'b0;
      timing_stop    <= 1'b0;
      go             <= 1'b0;
      mode           <= MODE_NORMAL;
      drain_hold     <= 2'd0;
      p1_accept      <= 1'b0;
      branch_missing <= 1'b0;
      void_symbol    <= 1'b0;
      fft_overrun    <= 1'b0;
    end else begin
      // A sample-domain reset cancels a launch in flight, so no correlator
      // restarts after it was stopped.
      p1_accept      <= accept;
      launch         <= accept;
      timing_start_a <= (launch & ~sample_in_reset) | (retime & first_b);
      timing_start_b <= (launch & ~sample_in_reset) | (retime & ~first_b);
      timing_stop    <= abort;
      branch_missing <= timeout;
      void_symbol    <= drain_end & held;
      fft_overrun    <= fft_overrun | overflow_a | overflow_b;

      // A frame started while a cut symbol is still being padded waits with
      // its counts and sizes until the last pad pair is taken. Its front
      // ends start at once, so no window of the new timing is missed.
      frame_load     <= (launch & ~sample_in_reset & ~cut)
                      | (queued & ~cut & (state != IDLE) & ~sample_in_reset);
      queued         <= (launch & ~sample_in_reset & cut) | (queued & cut);

      if (mode == MODE_DRAIN && drain_hold != 2'd0) begin
        drain_hold <= drain_hold - 2'd1;
      end

      // Pairs flow only once every start and flush has settled, so no
      // provisional sample and no stale window flag is taken.
      if (((state == RUN && !queued) || cut) && !settle) begin
        go <= 1'b1;
      end

      // frame state
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
            if (p1_found_a && p1_found_b && pair_in_span) begin
              state <= RUN;
            end
          end
        end
        WAIT: begin
          if (abort) begin
            state <= IDLE;
          end else if (retime) begin
            state <= RUN;
          end else if (timeout) begin
            state <= RUN;
          end
        end
        default: begin
          if (abort) begin
            state <= IDLE;
          end else if (frame_end) begin
            state <= IDLE;
          end
        end
      endcase

      // Pairs of a frame cut by a reset are drained and padded to the end of
      // the symbol, whatever frame the state has moved on to.
      if (abort && state == RUN && !cut && !queued) begin
        mode       <= MODE_DRAIN;
        drain_hold <= 2'd2;
      end else if (drain_end) begin
        if (held) begin
          mode <= MODE_PAD;
        end else begin
          mode <= MODE_NORMAL;
          go   <= 1'b0;
        end
      end else if (cut_end) begin
        mode <= MODE_NORMAL;
        go   <= 1'b0;
      end else if (frame_end) begin
        go   <= 1'b0;
      end
    end
  end

  logic count_clock;

  dcf_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (frame_load | take),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair_count   <= 13'd0;
      symbol_index <= 13'd0;
    end else if (frame_load) begin
      pair_count   <= 13'd0;
      symbol_index <= 13'd0;
    end else if (take) begin
      if (last_take) begin
        pair_count   <= 13'd0;
        symbol_index <= symbol_index + 13'd1;
      end else begin
        pair_count   <= pair_count + 13'd1;
      end
    end
  end

  // ==========================================================================
  // Symbol tag
  // ==========================================================================

  logic [1:0] kind;
  logic       pn_chip;
  logic       tag_clock;
  logic       port_last;
  logic [1:0] symbol_move_a;
  logic [1:0] symbol_move_b;
  logic       symbol_arriving;

  // Every pair taken in pad mode belongs to the one symbol cut by a
  // sample-domain reset, so the kind is decided at its last take.
  always_comb begin
    if (mode == MODE_PAD) begin
      kind = dcf_pkg::SYM_VOID;
    end else if (symbol_index < 13'(p2_symbols)) begin
      kind = dcf_pkg::SYM_P2;
    end else begin
      kind = dcf_pkg::SYM_DATA;
    end
  end

  // pn(l) of the symbol being taken
  dcf_pn_rom u_pn_rom (
    .index (symbol_index),
    .chip  (pn_chip)
  );

  // The moves come with the first pair of the symbol, two cycles after its
  // take and long before its last take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_move_a <= 2'b00;
      symbol_move_b <= 2'b00;
    end else if (symbol_arriving) begin
      symbol_move_a <= sample_a_move;
      symbol_move_b <= sample_b_move;
    end
  end

  // One tag register is enough. The next last take is N takes later, and at
  // most two pairs are in flight or in the skid stage.
  dcf_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (last_take),
    .scan_en (scan_en),
    .gclk    (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag.frame_start <= symbol_index == 13'd0;
      tag.kind        <= kind;
      tag.index       <= symbol_index[11:0];
      tag.pn          <= pn_chip;
      tag.fft_size    <= fft_code;
      tag.pilot       <= pilot_code;
      tag.move_a      <= (kind == dcf_pkg::SYM_VOID) ? 2'b00 : symbol_move_a;
      tag.move_b      <= (kind == dcf_pkg::SYM_VOID) ? 2'b00 : symbol_move_b;
    end
  end

  assign tag_push = fire & port_last;

  // The configuration unit keeps every frame inside the PN table.
  always_ff @(posedge clk) begin
    if (rst_n && last_take) begin
      assert (symbol_index < 13'(dcf_pkg::PN_LENGTH));
    end
  end

  // ==========================================================================
  // Read pipeline and skid stage
  // ==========================================================================

  // The delay lines answer a take two cycles later. Occupancy counts pairs
  // in flight and in the two stage entries, so a pair always finds a free
  // entry when it arrives and the ready input selects only between them.
  logic        take_first;
  logic        take_second;
  logic        symbol_first;
  logic        symbol_second;
  logic        last_first;
  logic        last_second;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_symbol;
  logic        skid_last;
  logic [47:0] arriving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_first    <= 1'b0;
      take_second   <= 1'b0;
      symbol_first  <= 1'b0;
      symbol_second <= 1'b0;
      last_first    <= 1'b0;
      last_second   <= 1'b0;
      occupancy     <= 2'd0;
    end else begin
      take_first    <= take;
      take_second   <= take_first;
      symbol_first  <= first_take;
      symbol_second <= symbol_first;
      last_first    <= last_take;
      last_second   <= last_first;
      occupancy     <= occupancy + 2'(take) - 2'(fire);
    end
  end

  assign arriving        = {sample_a_re, sample_a_im, sample_b_re, sample_b_im};
  assign symbol_arriving = take_second & symbol_second;

  // fft_out_ready picks one of two next states prepared without it. The keep
  // attributes hold the candidate pairs as nets, so that synthesis leaves the
  // choice as the last gate ahead of the port registers.
  logic        ready_valid;
  logic        ready_symbol;
  logic        ready_last;
  logic        wait_valid;
  logic        wait_symbol;
  logic        wait_last;
  logic        wait_skid;
  (* keep *) logic [47:0] ready_pair;
  (* keep *) logic [47:0] wait_pair;
  logic [47:0] port_pair;

  assign port_pair    = {fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im};
  assign ready_valid  = skid_valid | take_second;
  assign ready_symbol = skid_valid ? skid_symbol : symbol_second;
  assign ready_last   = skid_valid ? skid_last : last_second;
  assign ready_pair   = skid_valid ? skid_data : arriving;
  assign wait_valid   = fft_out_valid | ready_valid;
  assign wait_symbol  = fft_out_valid ? fft_out_symbol : ready_symbol;
  assign wait_last    = fft_out_valid ? port_last : ready_last;
  assign wait_pair    = fft_out_valid ? port_pair : ready_pair;
  assign wait_skid    = fft_out_valid & ready_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_out_valid  <= 1'b0;
      fft_out_symbol <= 1'b0;
      port_last      <= 1'b0;
      fft_out_a_re   <= 12'd0;
      fft_out_a_im   <= 12'd0;
      fft_out_b_re   <= 12'd0;
      fft_out_b_im   <= 12'd0;
      skid_valid     <= 1'b0;
    end else begin
      fft_out_valid  <= fft_out_ready ? ready_valid : wait_valid;
      fft_out_symbol <= fft_out_ready ? ready_symbol : wait_symbol;
      port_last      <= fft_out_ready ? ready_last : wait_last;
      {fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im} <= fft_out_ready ? ready_pair : wait_pair;
      skid_valid     <= fft_out_ready ? 1'b0 : wait_skid;
    end
  end

  // The skid entry loads with every arriving pair, which always finds it
  // empty. The ready input stays out of its gate and enable.
  logic skid_clock;

  dcf_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (take_second),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_symbol <= 1'b0;
      skid_last   <= 1'b0;
      skid_data   <= 48'd0;
    end else begin
      skid_symbol <= symbol_second;
      skid_last   <= last_second;
      skid_data   <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take_second && skid_valid));
    end
  end

endmodule
