// ============================================================================
// dcf_gi_corr_tb.sv
// Guard correlator timing for every FFT size and guard code
// ============================================================================

`timescale 1ns/1ps

module dcf_gi_corr_tb;

  localparam logic [15:0] START = 16'd100;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   errors = 0;

  always #5.0 clk = ~clk;

  // Reset falls 1 ns into the run, not at time 0, because a register with an
  // asynchronous reset on a gated clock is reset in simulation only by the
  // falling edge, and its gate stays closed in reset.
  initial #1 rst_n = 1'b0;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic                drot_valid;
  logic [11:0]         drot_re;
  logic [11:0]         drot_im;
  logic [15:0]         drot_n;
  logic                timing_start;
  logic [15:0]         timing_index;
  logic                timing_stop;
  dcf_pkg::frame_cfg_t frame_cfg;
  logic                window_valid;
  logic                window_open;
  logic [1:0]          window_move;
  logic                gi_valid;
  logic [15:0]         gi_n;
  logic [15:0]         gi_re;
  logic [15:0]         gi_im;

  dcf_gi_corr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .drot_valid   (drot_valid),
    .drot_re      (drot_re),
    .drot_im      (drot_im),
    .drot_n       (drot_n),
    .timing_start (timing_start),
    .timing_index (timing_index),
    .timing_stop  (timing_stop),
    .frame_cfg    (frame_cfg),
    .window_valid (window_valid),
    .window_open  (window_open),
    .window_move  (window_move),
    .gi_valid     (gi_valid),
    .gi_n         (gi_n),
    .gi_re        (gi_re),
    .gi_im        (gi_im)
  );

  // ==========================================================================
  // Guard lengths by FFT size and guard code
  // ==========================================================================

  int guard_table [4][7] = '{
    '{  8,  32,  64,  76,  128,  152,  256},
    '{ 16,  64, 128, 152,  256,  304,  512},
    '{ 32, 128, 256, 304,  512,  608, 1024},
    '{ 64, 256, 512, 608, 1024, 1216, 2048}
  };

  // ==========================================================================
  // Test signal
  // ==========================================================================

  // Sign bits of useful sample u of symbol s. The guard repeats the end of
  // the useful part exactly, so the correlation at offset 0 is exactly G.
  function automatic logic [1:0] useful_signs(input int symbol, input int useful);
    logic [31:0] mixed;
    mixed = 32'(symbol) * 32'h9E3779B1 ^ 32'(useful) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'hC2B2AE3D;
    return mixed[17:16];
  endfunction

  int          marked = 0;
  int          gi_seen = 0;
  logic [15:0] seen_n;
  logic [15:0] seen_re;
  logic [15:0] seen_im;

  // The timing never moves on exact prefixes, so every move mark is 0.
  always @(posedge clk) begin
    if (rst_n && window_move !== 2'b00) fail($sformatf("move mark %0d with exact prefixes", window_move));
  end

  // the vector is defined only in its valid cycle
  always @(posedge clk) begin
    if (rst_n && window_valid) marked++;
    if (rst_n && gi_valid) begin
      gi_seen++;
      seen_n  = gi_n;
      seen_re = gi_re;
      seen_im = gi_im;
    end
  end

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  task automatic send(input logic [15:0] n, input logic [1:0] signs);
    repeat (7) @(posedge clk);
    @(negedge clk);
    drot_valid = 1'b1;
    drot_n     = n;
    drot_re    = signs[0] ? 12'h800 : 12'h7FF;
    drot_im    = signs[1] ? 12'h800 : 12'h7FF;
    @(negedge clk);
    drot_valid = 1'b0;
  endtask

  // One frame: checks every window mark, every gi vector and the end of the frame.
  task automatic run_frame(input int size, input int guard, input int data_symbols, input int symbols_sent);
    int fft;
    int length;
    int symbols;
    int relative;
    int symbol;
    int offset;
    int useful;
    int marked_before;
    int gi_before;
    int gi_start;
    int vectors_due;
    logic want;
    logic [15:0] n;

    fft     = 1024 << size;
    length  = fft + guard_table[size][guard];
    symbols = (16 >> size) + data_symbols;

    @(negedge clk);
    frame_cfg.fft_size     = 2'(size);
    frame_cfg.guard        = 3'(guard);
    frame_cfg.data_symbols = 12'(data_symbols);
    timing_start = 1'b1;
    timing_index = START;
    @(negedge clk);
    timing_start = 1'b0;
    gi_start    = gi_seen;
    vectors_due = 0;

    for (int k = 0; k < int'(START) + symbols_sent * length + 8; k++) begin
      n = 16'(k);
      relative = k - int'(START);
      symbol   = relative < 0 ? -1 : relative / length;
      offset   = relative < 0 ? 0 : relative % length;
      useful   = offset < guard_table[size][guard] ? fft - guard_table[size][guard] + offset
                                                    : offset - guard_table[size][guard];
      want     = relative >= 0 && symbol < symbols && offset >= guard_table[size][guard];
      marked_before = marked;
      gi_before     = gi_seen;
      send(n, relative < 0 ? useful_signs(-1, k) : useful_signs(symbol, useful));
      @(posedge clk);
      @(posedge clk);
      @(negedge clk);
      if ((marked != marked_before) !== want) begin
        fail($sformatf("size %0d guard %0d sample %0d marked %0d, expected %0d",
                       size, guard, k, marked != marked_before, want));
      end

      // vector after the last correlated sample, two into the next guard
      if (relative >= 0 && symbol >= 1 && symbol <= symbols && offset == 1) begin
        repeat (12) @(posedge clk);
        vectors_due++;
        if (gi_seen != gi_before + 1) begin
          fail($sformatf("size %0d guard %0d no vector after sample %0d", size, guard, k));
        end else if (seen_n !== n || seen_re !== 16'(guard_table[size][guard]) || seen_im !== 16'd0) begin
          fail($sformatf("size %0d guard %0d vector %0d %0d at %0d, expected %0d 0 at %0d",
                         size, guard, $signed(seen_re), $signed(seen_im), seen_n, guard_table[size][guard], n));
        end
      end
    end

    repeat (16) @(posedge clk);
    if (gi_seen != gi_start + vectors_due) begin
      fail($sformatf("size %0d guard %0d %0d vectors, expected %0d", size, guard, gi_seen - gi_start, vectors_due));
    end
    if (symbols_sent > symbols && window_open) begin
      fail($sformatf("size %0d guard %0d window still open after %0d symbols", size, guard, symbols));
    end
    @(negedge clk);
    timing_stop = 1'b1;
    @(negedge clk);
    timing_stop = 1'b0;
    @(negedge clk);
    if (window_open) fail("window open after stop");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Every guard code is checked over two symbols. Guard code 2 of each size
  // runs the whole frame of N_P2 + 1 symbols and one symbol beyond it.
  initial begin
    drot_valid   = 1'b0;
    drot_re      = '0;
    drot_im      = '0;
    drot_n       = '0;
    timing_start = 1'b0;
    timing_index = '0;
    timing_stop  = 1'b0;
    frame_cfg    = '0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int size = 0; size < 4; size++) begin
      for (int guard = 0; guard < 7; guard++) begin
        if (guard == 2) begin
          run_frame(size, guard, 1, (16 >> size) + 2);
        end else begin
          run_frame(size, guard, 3, 2);
        end
      end
    end

    $display("window marks %0d, vectors %0d", marked, gi_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
