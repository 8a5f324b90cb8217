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
  logic        aborted;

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

  assign abort   = sample_in_reset & ~aborted & (state != IDLE);
  assign retime  = (state == WAIT) & ~abort & other_found & other_in_span;

  // samples counted on the branch that found its P1 first
  assign first_valid = first_b ? drot_valid_b : drot_valid_a;
  assign first_n     = first_b ? drot_n_b : drot_n_a;
  assign elapsed     = first_n - first_index;
  assign timeout     = (state == WAIT) & ~abort & ~retime & first_valid & (elapsed >= TIMEOUT_SAMPLES);

  assign settle = launch | timing_start_a | timing_start_b;

  // ==========================================================================
  // Frame parameters
  // ==========================================================================

  logic [1:0]  fft_code;
  logic [12:0] symbol_last;
  logic        generation;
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
    symbol_last <= 13'(cfg_p2_symbols) + frame_cfg.data_symbols - 13'd1;
    generation  <= frame_cfg.generation;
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
  logic        frame_end;
  logic        fire;

  always_comb begin
    case (mode)
      MODE_DRAIN: can_take = not_empty_a & not_empty_b;
      MODE_PAD:   can_take = 1'b1;
      default:    can_take = available_a & available_b;
    endcase
  end

  assign take       = go & (occupancy != 2'd2) & can_take;
  assign first_take = take & (pair_count == 13'd0);
  assign last_take  = take & (pair_count == fft_last);
  assign drain_end  = go & (mode == MODE_DRAIN) & (drain_hold == 2'd0) & ~(not_empty_a & not_empty_b);
  assign frame_end  = last_take & ((symbol_index == symbol_last) | (mode == MODE_PAD));
  assign fire       = fft_out_valid & fft_out_ready;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      first_b        <= 1'b0;
      first_index    <= 16'd0;
      timing_index_a <= 16'd0;
      timing_index_b <= 16'd0;
      launch         <= 1'b0;
      frame_load     <= 1'b0;
      timing_start_a <= 1'b0;
      timing_start_b <= 1'b0;
      timing_stop    <= 1'b0;
      go             <= 1'b0;
      aborted        <= 1'b0;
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
      frame_load     <= launch & ~sample_in_reset;
      timing_start_a <= (launch & ~sample_in_reset) | (retime & first_b);
      timing_start_b <= (launch & ~sample_in_reset) | (retime & ~first_b);
      timing_stop    <= abort;
      branch_missing <= timeout;
      void_symbol    <= drain_end & ((pair_count != 13'd0) | not_empty_a | not_empty_b);
      fft_overrun    <= fft_overrun | overflow_a | overflow_b;

      if (mode == MODE_DRAIN && drain_hold != 2'd0) begin
        drain_hold <= drain_hold - 2'd1;
      end

      // Pairs flow only once every start and flush has settled, so no
      // provisional sample and no stale window flag is taken.
      if (state == RUN && !settle) begin
        go <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            first_b        <= ~p1_found_a;
            first_index    <= p1_found_a ? p1_index_a : p1_index_b;
            timing_index_a <= p1_found_a ? p1_index_a : p1_index_b;
            timing_index_b <= p1_found_a ? p1_index_a : p1_index_b;
            state          <= WAIT;
            if (p1_found_a && p1_found_b && pair_in_span) begin
              timing_index_b <= p1_index_b;
              state          <= RUN;
            end
          end
        end
        WAIT: begin
          if (abort) begin
            state <= IDLE;
          end else if (retime) begin
            if (first_b) begin
              timing_index_a <= other_index;
            end else begin
              timing_index_b <= other_index;
            end
            state <= RUN;
          end else if (timeout) begin
            state <= RUN;
          end
        end
        default: begin
          if (abort) begin
            aborted    <= 1'b1;
            mode       <= MODE_DRAIN;
            drain_hold <= 2'd2;
          end else if (drain_end) begin
            if (pair_count != 13'd0 || not_empty_a || not_empty_b) begin
              mode <= MODE_PAD;
            end else begin
              state   <= IDLE;
              go      <= 1'b0;
              aborted <= 1'b0;
              mode    <= MODE_NORMAL;
            end
          end else if (frame_end) begin
            state     <= IDLE;
            go        <= 1'b0;
            aborted   <= 1'b0;
            mode      <= MODE_NORMAL;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
      tag.generation  <= generation;
      tag.move_a      <= (kind == dcf_pkg::SYM_VOID) ? 2'b00 : symbol_move_a;
      tag.move_b      <= (kind == dcf_pkg::SYM_VOID) ? 2'b00 : symbol_move_b;
    end
  end

  assign tag_push = fire & port_last;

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
  logic        load_port;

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
  assign load_port       = ~fft_out_valid | fft_out_ready;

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
      skid_symbol    <= 1'b0;
      skid_last      <= 1'b0;
      skid_data      <= 48'd0;
    end else if (load_port) begin
      if (skid_valid) begin
        fft_out_valid  <= 1'b1;
        fft_out_symbol <= skid_symbol;
        port_last      <= skid_last;
        {fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im} <= skid_data;
        skid_valid     <= 1'b0;
      end else begin
        fft_out_valid  <= take_second;
        fft_out_symbol <= symbol_second;
        port_last      <= last_second;
        {fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im} <= arriving;
      end
    end else if (take_second) begin
      skid_valid  <= 1'b1;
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
