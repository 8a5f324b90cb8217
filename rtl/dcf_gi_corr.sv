// ============================================================================
// dcf_gi_corr.sv
// Guard-interval correlator, fine symbol timing and window marks
// ============================================================================

module dcf_gi_corr (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  input  logic                drot_valid,
  input  logic [11:0]         drot_re,
  input  logic [11:0]         drot_im,
  input  logic [15:0]         drot_n,

  input  logic                timing_start,
  input  logic [15:0]         timing_index,
  input  logic                timing_stop,
  input  dcf_pkg::frame_cfg_t frame_cfg,

  output logic                window_valid,
  output logic                window_open,
  output logic [1:0]          window_move,

  output logic                gi_valid,
  output logic [15:0]         gi_n,
  output logic [15:0]         gi_re,
  output logic [15:0]         gi_im
);

  localparam int SUM_BITS = 13;

  // ==========================================================================
  // Frame parameters
  // ==========================================================================

  logic [1:0]  fft_code;
  logic [9:0]  guard_quarters;
  logic [12:0] symbols_left;
  logic        init_pending;
  logic        active;

  logic [13:0] cfg_fft_length;
  logic [11:0] cfg_guard_length;
  logic [4:0]  cfg_p2_symbols;
  logic [13:0] fft_length;
  logic [11:0] guard_length;
  logic [11:0] last_lag;
  logic [12:0] fft_last;
  logic [2:0]  window_high_mask;
  logic [8:0]  fft_words;
  logic [1:0]  last_move;

  // guard length of the incoming configuration
  always_comb begin
    cfg_fft_length = 14'd1024 << frame_cfg.fft_size;
    cfg_p2_symbols = 5'd16 >> frame_cfg.fft_size;
    case (frame_cfg.guard)
      dcf_pkg::GI_1_128:  cfg_guard_length = 12'(cfg_fft_length >> 7);
      dcf_pkg::GI_1_32:   cfg_guard_length = 12'(cfg_fft_length >> 5);
      dcf_pkg::GI_1_16:   cfg_guard_length = 12'(cfg_fft_length >> 4);
      dcf_pkg::GI_19_256: cfg_guard_length = 12'(cfg_fft_length >> 4) + 12'(cfg_fft_length >> 7) + 12'(cfg_fft_length >> 8);
      dcf_pkg::GI_1_8:    cfg_guard_length = 12'(cfg_fft_length >> 3);
      dcf_pkg::GI_19_128: cfg_guard_length = 12'(cfg_fft_length >> 3) + 12'(cfg_fft_length >> 6) + 12'(cfg_fft_length >> 7);
      default:            cfg_guard_length = 12'(cfg_fft_length >> 2);
    endcase
  end

  // Every guard length is a multiple of 4 samples, so only its quarters are
  // held and the last lag G+3 needs no adder.
  always_comb begin
    guard_length = {guard_quarters, 2'b00};
    last_lag     = {guard_quarters, 2'b11};
    fft_length   = 14'd1024 << fft_code;
    fft_last   = 13'(fft_length - 14'd1);
    fft_words  = fft_length[12:4];
    case (fft_code)
      dcf_pkg::FFT_1K: window_high_mask = 3'b111;
      dcf_pkg::FFT_2K: window_high_mask = 3'b110;
      dcf_pkg::FFT_4K: window_high_mask = 3'b100;
      default:         window_high_mask = 3'b000;
    endcase
  end

  // ==========================================================================
  // Sample pipeline
  // ==========================================================================

  logic        stage1_valid;
  logic [15:0] stage1_n;
  logic        stage1_sign_i;
  logic        stage1_sign_q;
  logic        stage1_clock;

  logic        stage2_valid;
  logic [4:0]  stage2_flags;
  logic        stage2_last;
  logic [3:0]  stage2_slot;
  logic        stage2_sign_i;
  logic        stage2_sign_q;
  logic        stage2_clock;

  logic [15:0] window_start;
  logic [15:0] corr_start;
  logic [15:0] corr_end;

  logic [15:0] position;
  logic [15:0] lag;
  logic [15:0] over;
  logic        accepting;
  logic        lag_last;
  logic        in_window;
  logic        window_first;
  logic        at_window_end;
  logic [4:0]  lag_flags;
  logic        window_last;

  dcf_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (drot_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_n      <= drot_n;
    stage1_sign_i <= drot_re[11];
    stage1_sign_q <= drot_im[11];
  end

  // positions of the sample in the current symbol
  assign position  = stage1_n - window_start;
  assign lag       = stage1_n - corr_start;
  assign over      = stage1_n - corr_end;
  assign accepting = active & ~timing_start & ~timing_stop;

  assign in_window     = accepting & (position[15:13] == 3'd0) & ((position[12:10] & window_high_mask) == 3'd0);
  assign window_first  = position[12:0] == 13'd0;
  assign at_window_end = (position[12:0] == fft_last) & (symbols_left == 13'd1);

  // Offset k of the search takes the samples whose lag lies in k .. k+G-1.
  // The lag past the guard end comes from its own registered bound, so each
  // flag needs only a short compare after the subtract. Lags of 4096 and more
  // are outside every range and keep the sign of the second compare valid.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lag_flags[k] = accepting
                   & (lag[15:12] == 4'd0)
                   & ((lag[11:3] != 9'd0) | (lag[2:0] >= 3'(k)))
                   & (over[15] | ((over[14:3] == 12'd0) & (over[2:0] < 3'(k))));
    end
  end

  assign lag_last = accepting & (lag[15:12] == 4'd0) & (lag[11:0] == last_lag);

  dcf_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_flags  <= lag_flags;
    stage2_last   <= lag_last;
    stage2_slot   <= stage1_n[3:0];
    stage2_sign_i <= stage1_sign_i;
    stage2_sign_q <= stage1_sign_q;
  end

  // index of the last correlated sample
  always_ff @(posedge stage2_clock) begin
    if (lag_last) begin
      gi_n <= stage1_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      window_valid <= 1'b0;
      window_move  <= 2'b00;
      window_last  <= 1'b0;
    end else begin
      stage1_valid <= drot_valid;
      stage2_valid <= stage1_valid;
      window_valid <= stage1_valid & in_window;
      window_move  <= (stage1_valid & in_window & window_first) ? last_move : 2'b00;
      window_last  <= stage1_valid & in_window & at_window_end;
    end
  end

  // The open flag falls with the write of the last window sample, so the
  // aligner never pads while that sample is still on its way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
    end else if (timing_start) begin
      window_open <= 1'b1;
    end else if (timing_stop) begin
      window_open <= 1'b0;
    end else if (window_last) begin
      window_open <= 1'b0;
    end
  end

  // ==========================================================================
  // Sign store
  // ==========================================================================

  logic [29:0] sign_shift;
  logic        store_write;
  logic [31:0] store_word;
  logic        store_read;
  logic [8:0]  store_read_addr;
  logic [31:0] delayed_word;

  // Sample j of a 16-sample block takes bits 2j (I) and 2j+1 (Q).
  always_ff @(posedge stage2_clock) begin
    sign_shift <= {stage1_sign_q, stage1_sign_i, sign_shift[29:2]};
  end

  assign store_write     = stage1_valid & (stage1_n[3:0] == 4'd15);
  assign store_word      = {stage1_sign_q, stage1_sign_i, sign_shift};
  assign store_read      = drot_valid & (drot_n[3:0] == 4'd0);
  assign store_read_addr = drot_n[12:4] - fft_words;

  dcf_sram_512x32 u_window (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_en     (store_write),
    .wr_addr   (stage1_n[12:4]),
    .wr_data   (store_word),
    .wr_mask   (4'b1111),
    .rd_en     (store_read),
    .rd_addr   (store_read_addr),
    .rd_data   (delayed_word)
  );

  // Writes come with the last sample of a block and reads with the first,
  // so they meet only if samples come closer than 8 cycles apart.
  always_ff @(posedge clk) begin
    if (store_write && store_read) begin
      assert (stage1_n[12:4] != store_read_addr);
    end
  end

  // ==========================================================================
  // Correlation sums
  // ==========================================================================

  logic                guard_i;
  logic                guard_q;
  logic                same_i;
  logic                same_q;
  logic                cross_a;
  logic                cross_b;
  logic [SUM_BITS-1:0] term_re;
  logic [SUM_BITS-1:0] term_im;
  logic                clear_sums;
  logic [SUM_BITS-1:0] sum_re [5];
  logic [SUM_BITS-1:0] sum_im [5];

  // conj(guard) x copy on sign bits, halved
  assign guard_i = delayed_word[{stage2_slot, 1'b0}];
  assign guard_q = delayed_word[{stage2_slot, 1'b1}];
  assign same_i  = guard_i == stage2_sign_i;
  assign same_q  = guard_q == stage2_sign_q;
  assign cross_a = guard_i == stage2_sign_q;
  assign cross_b = guard_q == stage2_sign_i;

  always_comb begin
    if (same_i & same_q) begin
      term_re = SUM_BITS'(1);
    end else if (!same_i & !same_q) begin
      term_re = '1;
    end else begin
      term_re = '0;
    end
    if (cross_a & !cross_b) begin
      term_im = SUM_BITS'(1);
    end else if (cross_b & !cross_a) begin
      term_im = '1;
    end else begin
      term_im = '0;
    end
  end

  // Each offset's sums are registers of their own generate block, because
  // one array written under five gated clocks reads as a memory to some tools.
  for (genvar k = 0; k < 5; k++) begin : gen_sum
    logic                sum_enable;
    logic                sum_clock;
    logic [SUM_BITS-1:0] offset_re;
    logic [SUM_BITS-1:0] offset_im;

    assign sum_enable = clear_sums | (stage2_valid & stage2_flags[k]);

    dcf_clock_gate u_sum_gate (
      .clk     (clk),
      .enable  (sum_enable),
      .scan_en (scan_en),
      .gclk    (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
      if (clear_sums) begin
        offset_re <= '0;
        offset_im <= '0;
      end else begin
        offset_re <= offset_re + term_re;
        offset_im <= offset_im + term_im;
      end
    end

    assign sum_re[k] = offset_re;
    assign sum_im[k] = offset_im;
  end

  // ==========================================================================
  // Offset decision
  // ==========================================================================

  // Steps 1 to 5 form the metric of one offset and steps 2 to 6 compare it.
  // The vector is valid in step 8, in which the timing moves and the sums
  // clear, so gi_re and gi_im hold only while gi_valid is high.
  logic [3:0]          decide_step;
  logic [2:0]          metric_slot;
  logic [SUM_BITS-1:0] metric;
  logic [2:0]          best_slot;
  logic [SUM_BITS-1:0] best_metric;
  logic [13:0]         advance;
  logic [2:0]          search_slot;
  logic [SUM_BITS-1:0] search_re;
  logic [SUM_BITS-1:0] search_im;
  logic [SUM_BITS-1:0] chosen_re;
  logic [SUM_BITS-1:0] chosen_im;

  // search order 0, -1, +1, -2, +2
  always_comb begin
    case (decide_step)
      4'd1:    search_slot = 3'd2;
      4'd2:    search_slot = 3'd1;
      4'd3:    search_slot = 3'd3;
      4'd4:    search_slot = 3'd0;
      default: search_slot = 3'd4;
    endcase
  end

  always_comb begin
    case (search_slot)
      3'd0:    {search_re, search_im} = {sum_re[0], sum_im[0]};
      3'd1:    {search_re, search_im} = {sum_re[1], sum_im[1]};
      3'd2:    {search_re, search_im} = {sum_re[2], sum_im[2]};
      3'd3:    {search_re, search_im} = {sum_re[3], sum_im[3]};
      default: {search_re, search_im} = {sum_re[4], sum_im[4]};
    endcase
    case (best_slot)
      3'd0:    {chosen_re, chosen_im} = {sum_re[0], sum_im[0]};
      3'd1:    {chosen_re, chosen_im} = {sum_re[1], sum_im[1]};
      3'd2:    {chosen_re, chosen_im} = {sum_re[2], sum_im[2]};
      3'd3:    {chosen_re, chosen_im} = {sum_re[3], sum_im[3]};
      default: {chosen_re, chosen_im} = {sum_re[4], sum_im[4]};
    endcase
  end

  // metric, best and advance registers change only in the decision steps
  logic decide_clock;

  dcf_clock_gate u_decide_gate (
    .clk     (clk),
    .enable  (decide_step != 4'd0),
    .scan_en (scan_en),
    .gclk    (decide_clock)
  );

  // One's-complement magnitudes of 13-bit sums stay below 4096, so the
  // metric fits 13 bits.
  always_ff @(posedge decide_clock) begin
    if (decide_step >= 4'd1 && decide_step <= 4'd5) begin
      metric      <= {1'b0, search_re[SUM_BITS-2:0] ^ {(SUM_BITS - 1){search_re[SUM_BITS-1]}}}
                   + {1'b0, search_im[SUM_BITS-2:0] ^ {(SUM_BITS - 1){search_im[SUM_BITS-1]}}};
      metric_slot <= search_slot;
    end
  end

  always_ff @(posedge decide_clock or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_slot   <= 3'd2;
    end else if (decide_step == 4'd2 || (decide_step >= 4'd3 && decide_step <= 4'd6 && metric > best_metric)) begin
      best_metric <= metric;
      best_slot   <= metric_slot;
    end
  end

  always_ff @(posedge decide_clock) begin
    if (decide_step == 4'd7) begin
      if (best_slot > 3'd2) begin
        advance <= fft_length + 14'(guard_length) + 14'd1;
      end else if (best_slot < 3'd2) begin
        advance <= fft_length + 14'(guard_length) - 14'd1;
      end else begin
        advance <= fft_length + 14'(guard_length);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_step <= 4'd0;
    end else if (timing_start) begin
      decide_step <= 4'd0;
    end else if (decide_step != 4'd0) begin
      decide_step <= (decide_step == 4'd8) ? 4'd0 : decide_step + 4'd1;
    end else if (stage2_valid & stage2_last) begin
      decide_step <= 4'd1;
    end
  end

  assign clear_sums = timing_start | (decide_step == 4'd8);

  // ==========================================================================
  // Symbol timing
  // ==========================================================================

  logic       timing_load;
  logic       timing_clock;
  logic [1:0] decided_move;

  assign timing_load = timing_start | init_pending | (decide_step == 4'd8);

  dcf_clock_gate u_timing_gate (
    .clk     (clk),
    .enable  (timing_load),
    .scan_en (scan_en),
    .gclk    (timing_clock)
  );

  // move of the next window, 2'b11 for -1
  always_comb begin
    if (best_slot > 3'd2) begin
      decided_move = 2'b01;
    end else if (best_slot < 3'd2) begin
      decided_move = 2'b11;
    end else begin
      decided_move = 2'b00;
    end
  end

  // The move is loaded with the window start it produced, so the first
  // sample of the next window always sees the two together.
  always_ff @(posedge timing_clock) begin
    if (timing_start) begin
      fft_code       <= frame_cfg.fft_size;
      guard_quarters <= cfg_guard_length[11:2];
      symbols_left   <= 13'(cfg_p2_symbols) + frame_cfg.data_symbols;
      window_start   <= timing_index;
      corr_start     <= timing_index;
      corr_end       <= timing_index;
      last_move      <= 2'b00;
    end else if (init_pending) begin
      window_start   <= window_start + 16'(guard_length);
      corr_start     <= corr_start + 16'(fft_length) - 16'd2;
      corr_end       <= corr_end + 16'(fft_length) + 16'(guard_length) - 16'd2;
    end else begin
      symbols_left   <= symbols_left - 13'd1;
      window_start   <= window_start + 16'(advance);
      corr_start     <= corr_start + 16'(advance);
      corr_end       <= corr_end + 16'(advance);
      last_move      <= decided_move;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b0;
      active       <= 1'b0;
    end else if (timing_start) begin
      init_pending <= 1'b1;
      active       <= 1'b0;
    end else if (init_pending) begin
      init_pending <= 1'b0;
      active       <= ~timing_stop;
    end else if (timing_stop) begin
      active       <= 1'b0;
    end else if (decide_step == 4'd8 && symbols_left == 13'd1) begin
      active       <= 1'b0;
    end
  end

  // ==========================================================================
  // Residual offset vector
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gi_valid <= 1'b0;
    end else begin
      gi_valid <= (decide_step == 4'd7);
    end
  end

  assign gi_re = {{(16 - SUM_BITS){chosen_re[SUM_BITS-1]}}, chosen_re};
  assign gi_im = {{(16 - SUM_BITS){chosen_im[SUM_BITS-1]}}, chosen_im};

endmodule
