// ============================================================================
// dcf_fft_out_tb.sv
// Framing units of both branches against the framing model
// ============================================================================

`timescale 1ns/1ps

module dcf_fft_out_tb;

  localparam int MAX_STEPS = 131072;
  localparam int MAX_PAIRS = 131072;
  localparam int MAX_TAGS  = 256;
  localparam int MAX_GI    = 256;

  // ==========================================================================
  // Clock, reset and options
  // ==========================================================================

  logic  clk = 1'b0;
  logic  rst_n = 1'b1;
  string case_path = "build/framing/cases/offset";
  int    ready_mode = 0;
  int    seed = 1;
  int    gap_mode = 0;
  int    hold_cycles = 0;
  int    expect_overrun = 0;
  int    errors = 0;

  always #5.0 clk = ~clk;

  // Reset falls 1 ns into the run, not at time 0, because a register with an
  // asynchronous reset on a gated clock is reset in simulation only by the
  // falling edge, and its gate stays closed in reset.
  initial #1 rst_n = 1'b0;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic                 drot_valid;
  logic [15:0]          drot_n;
  logic [11:0]          a_re;
  logic [11:0]          a_im;
  logic [11:0]          b_re;
  logic [11:0]          b_im;
  logic                 p1_found_a;
  logic                 p1_found_b;
  logic [15:0]          p1_index_a;
  logic [15:0]          p1_index_b;
  logic                 sample_in_reset;
  dcf_pkg::frame_cfg_t  frame_cfg;
  dcf_pkg::frame_cfg_t  pending_cfg;
  logic                 p1_accept;

  logic                 timing_start_a;
  logic                 timing_start_b;
  logic [15:0]          timing_index_a;
  logic [15:0]          timing_index_b;
  logic                 timing_stop;
  logic                 window_valid_a;
  logic                 window_valid_b;
  logic                 window_open_a;
  logic                 window_open_b;
  logic [1:0]           window_move_a;
  logic [1:0]           window_move_b;
  logic                 gi_valid_a;
  logic                 gi_valid_b;
  logic [15:0]          gi_n_a;
  logic [15:0]          gi_n_b;
  logic [15:0]          gi_re_a;
  logic [15:0]          gi_re_b;
  logic [15:0]          gi_im_a;
  logic [15:0]          gi_im_b;
  logic                 available_a;
  logic                 available_b;
  logic                 not_empty_a;
  logic                 not_empty_b;
  logic                 overflow_a;
  logic                 overflow_b;
  logic                 take;
  logic                 take_zero;
  logic [11:0]          sample_a_re;
  logic [11:0]          sample_a_im;
  logic [11:0]          sample_b_re;
  logic [11:0]          sample_b_im;
  logic [1:0]           sample_a_move;
  logic [1:0]           sample_b_move;

  logic                 fft_out_valid;
  logic                 fft_out_ready;
  logic [11:0]          fft_out_a_re;
  logic [11:0]          fft_out_a_im;
  logic [11:0]          fft_out_b_re;
  logic [11:0]          fft_out_b_im;
  logic                 fft_out_symbol;
  logic                 tag_push;
  dcf_pkg::symbol_tag_t tag;
  logic                 branch_missing;
  logic                 fft_overrun;
  logic                 void_symbol;

  dcf_gi_corr u_gi_a (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
    .drot_valid (drot_valid), .drot_re (a_re), .drot_im (a_im), .drot_n (drot_n),
    .timing_start (timing_start_a), .timing_index (timing_index_a), .timing_stop (timing_stop),
    .frame_cfg (frame_cfg),
    .window_valid (window_valid_a), .window_open (window_open_a), .window_move (window_move_a),
    .gi_valid (gi_valid_a), .gi_n (gi_n_a), .gi_re (gi_re_a), .gi_im (gi_im_a)
  );

  dcf_gi_corr u_gi_b (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
    .drot_valid (drot_valid), .drot_re (b_re), .drot_im (b_im), .drot_n (drot_n),
    .timing_start (timing_start_b), .timing_index (timing_index_b), .timing_stop (timing_stop),
    .frame_cfg (frame_cfg),
    .window_valid (window_valid_b), .window_open (window_open_b), .window_move (window_move_b),
    .gi_valid (gi_valid_b), .gi_n (gi_n_b), .gi_re (gi_re_b), .gi_im (gi_im_b)
  );

  dcf_aligner u_align_a (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
    .drot_valid (drot_valid), .drot_re (a_re), .drot_im (a_im),
    .window_valid (window_valid_a), .window_move (window_move_a), .window_open (window_open_a),
    .flush (timing_start_a),
    .take (take), .take_zero (take_zero), .available (available_a), .not_empty (not_empty_a),
    .out_re (sample_a_re), .out_im (sample_a_im), .out_move (sample_a_move), .overflow (overflow_a)
  );

  dcf_aligner u_align_b (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
    .drot_valid (drot_valid), .drot_re (b_re), .drot_im (b_im),
    .window_valid (window_valid_b), .window_move (window_move_b), .window_open (window_open_b),
    .flush (timing_start_b),
    .take (take), .take_zero (take_zero), .available (available_b), .not_empty (not_empty_b),
    .out_re (sample_b_re), .out_im (sample_b_im), .out_move (sample_b_move), .overflow (overflow_b)
  );

  dcf_fft_out dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .p1_found_a (p1_found_a), .p1_index_a (p1_index_a),
    .p1_found_b (p1_found_b), .p1_index_b (p1_index_b),
    .drot_valid_a (drot_valid), .drot_n_a (drot_n),
    .drot_valid_b (drot_valid), .drot_n_b (drot_n),
    .sample_in_reset (sample_in_reset), .frame_cfg (frame_cfg), .p1_accept (p1_accept),
    .timing_start_a (timing_start_a), .timing_start_b (timing_start_b),
    .timing_index_a (timing_index_a), .timing_index_b (timing_index_b),
    .timing_stop (timing_stop),
    .available_a (available_a), .available_b (available_b),
    .not_empty_a (not_empty_a), .not_empty_b (not_empty_b),
    .overflow_a (overflow_a), .overflow_b (overflow_b),
    .take (take), .take_zero (take_zero),
    .sample_a_re (sample_a_re), .sample_a_im (sample_a_im), .sample_a_move (sample_a_move),
    .sample_b_re (sample_b_re), .sample_b_im (sample_b_im), .sample_b_move (sample_b_move),
    .fft_out_valid (fft_out_valid), .fft_out_ready (fft_out_ready),
    .fft_out_a_re (fft_out_a_re), .fft_out_a_im (fft_out_a_im),
    .fft_out_b_re (fft_out_b_re), .fft_out_b_im (fft_out_b_im),
    .fft_out_symbol (fft_out_symbol),
    .tag_push (tag_push), .tag (tag),
    .branch_missing (branch_missing), .fft_overrun (fft_overrun), .void_symbol (void_symbol)
  );

  // ==========================================================================
  // Expected results
  // ==========================================================================

  logic [127:0] steps [MAX_STEPS];
  logic [48:0]  pairs [MAX_PAIRS];
  logic [24:0]  tags [MAX_TAGS];
  logic [47:0]  gi_a [MAX_GI];
  logic [47:0]  gi_b [MAX_GI];
  logic [31:0]  counts [8];

  int pair_count = 0;
  int tag_count = 0;
  int gi_a_count = 0;
  int gi_b_count = 0;
  int accept_count = 0;
  int missing_count = 0;
  int void_count = 0;
  int void_tag_count = 0;
  int void_due = 0;
  int symbol_position = 0;
  int symbol_length = 1024;
  int moves [4] = '{0, 0, 0, 0};
  int peak_fill [2] = '{0, 0};
  bit checking = 1'b1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $error("%s", what);
    end
  endtask

  // configuration unit stand-in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cfg <= '0;
    end else if (p1_accept) begin
      frame_cfg <= pending_cfg;
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({fft_out_valid, fft_out_symbol, tag_push, gi_valid_a, gi_valid_b, p1_accept,
                      branch_missing, void_symbol, fft_overrun, take, timing_start_a, timing_start_b,
                      timing_stop, window_valid_a, window_valid_b, window_open_a, window_open_b})) begin
        fail("unknown control output");
      end
      if (fft_out_valid && fft_out_ready) begin
        if (checking && pair_count < int'(counts[1])
            && pairs[pair_count] !== {fft_out_symbol, fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im}) begin
          fail($sformatf("pair %0d is %013h, expected %013h", pair_count,
                         {fft_out_symbol, fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im}, pairs[pair_count]));
        end
        pair_count++;
      end
      if (tag_push) begin
        if (checking && tag_count < int'(counts[2]) && tags[tag_count] !== tag) begin
          fail($sformatf("tag %0d is %07h, expected %07h", tag_count, tag, tags[tag_count]));
        end
        tag_count++;
      end

      // moves: none at a frame start or in a void tag, never 2'b10
      if (tag_push) begin
        if ((tag.frame_start || tag.kind == dcf_pkg::SYM_VOID) && (tag.move_a != 2'b00 || tag.move_b != 2'b00)) begin
          fail($sformatf("tag %0d has moves %0d %0d at a frame start or void", tag_count - 1,
                         $signed(tag.move_a), $signed(tag.move_b)));
        end
        if (tag.move_a == 2'b10 || tag.move_b == 2'b10) begin
          fail($sformatf("tag %0d has a move of -2", tag_count - 1));
        end
        moves[0] += int'(tag.move_a == 2'b01);
        moves[1] += int'(tag.move_a == 2'b11);
        moves[2] += int'(tag.move_b == 2'b01);
        moves[3] += int'(tag.move_b == 2'b11);
      end

      // tag timing and void rule, independent of the model
      if (fft_out_valid && fft_out_ready) begin
        if (fft_out_symbol) begin
          symbol_position = 0;
          symbol_length = 1024 << frame_cfg.fft_size;
        end else begin
          symbol_position++;
        end
      end
      if (tag_push !== (fft_out_valid && fft_out_ready && symbol_position == symbol_length - 1)) begin
        fail($sformatf("tag_push %0d at pair %0d of a symbol of %0d", tag_push, symbol_position, symbol_length));
      end
      if (void_symbol) begin
        void_due++;
      end
      if (tag_push && tag.kind == dcf_pkg::SYM_VOID) begin
        if (void_due == 0) begin
          fail($sformatf("void tag %0d without void_symbol", tag_count - 1));
        end else begin
          void_due--;
        end
        void_tag_count++;
      end
      if (gi_valid_a) begin
        if (checking && gi_a_count < int'(counts[3]) && gi_a[gi_a_count] !== {gi_n_a, gi_re_a, gi_im_a}) begin
          fail($sformatf("gi A %0d is %012h, expected %012h", gi_a_count, {gi_n_a, gi_re_a, gi_im_a}, gi_a[gi_a_count]));
        end
        gi_a_count++;
      end
      if (gi_valid_b) begin
        if (checking && gi_b_count < int'(counts[4]) && gi_b[gi_b_count] !== {gi_n_b, gi_re_b, gi_im_b}) begin
          fail($sformatf("gi B %0d is %012h, expected %012h", gi_b_count, {gi_n_b, gi_re_b, gi_im_b}, gi_b[gi_b_count]));
        end
        gi_b_count++;
      end
      if (int'(u_align_a.fill) > peak_fill[0]) peak_fill[0] = int'(u_align_a.fill);
      if (int'(u_align_b.fill) > peak_fill[1]) peak_fill[1] = int'(u_align_b.fill);
      accept_count  += int'(p1_accept);
      missing_count += int'(branch_missing);
      void_count    += int'(void_symbol);
    end
  end

  // ==========================================================================
  // Move marks, independent of the model
  // ==========================================================================

  // A window starts at a mark that does not follow a marked sample. The
  // first window of a start gives move 0, and later ones give their distance
  // from the previous start less N + G. The start of the first window is the
  // nominal one, so a branch started in the middle of its first window is
  // still followed. Every other mark must carry move 0.
  int guard_table [4][7] = '{
    '{  8,  32,  64,  76,  128,  152,  256},
    '{ 16,  64, 128, 152,  256,  304,  512},
    '{ 32, 128, 256, 304,  512,  608, 1024},
    '{ 64, 256, 512, 608, 1024, 1216, 2048}
  };

  int          window_starts [2] = '{0, 0};
  int          window_moves [2] = '{0, 0};
  logic [15:0] previous_start [2];
  logic [15:0] last_marked [2];
  bit          first_window [2] = '{1'b1, 1'b1};
  bit          marked_before [2] = '{1'b0, 1'b0};
  int          symbol_advance [2];

  task automatic check_mark(input int branch, input logic valid, input logic [1:0] move);
    int distance;
    if (!valid) begin
      if (move !== 2'b00) fail($sformatf("branch %0d move mark %0d without a window mark", branch, move));
      return;
    end
    if (marked_before[branch] && drot_n == 16'(last_marked[branch] + 16'd1)) begin
      if (move !== 2'b00) fail($sformatf("branch %0d move mark %0d inside a window at %0d", branch, move, drot_n));
    end else begin
      window_starts[branch]++;
      if (first_window[branch]) begin
        distance = 0;
        first_window[branch] = 1'b0;
      end else begin
        distance = int'($signed(16'(drot_n - previous_start[branch]))) - symbol_advance[branch];
        previous_start[branch] = drot_n;
      end
      if (distance < -1 || distance > 1) begin
        fail($sformatf("branch %0d window at %0d moved by %0d", branch, drot_n, distance));
      end else if (move !== 2'(distance)) begin
        fail($sformatf("branch %0d window at %0d marked %0d, moved by %0d", branch, drot_n, $signed(move), distance));
      end
      window_moves[branch] += int'(distance != 0);
    end
    last_marked[branch]   = drot_n;
    marked_before[branch] = 1'b1;
  endtask

  task automatic start_marks(input int branch, input logic [15:0] index);
    int guard;
    guard = guard_table[frame_cfg.fft_size][frame_cfg.guard == 3'd7 ? 6 : int'(frame_cfg.guard)];
    symbol_advance[branch] = (1024 << frame_cfg.fft_size) + guard;
    previous_start[branch] = index + 16'(guard);
    first_window[branch]   = 1'b1;
    marked_before[branch]  = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      marked_before = '{1'b0, 1'b0};
    end else begin
      check_mark(0, window_valid_a, window_move_a);
      check_mark(1, window_valid_b, window_move_b);
      if (timing_start_a) start_marks(0, timing_index_a);
      if (timing_start_b) start_marks(1, timing_index_b);
    end
  end

  // ==========================================================================
  // Back-pressure
  // ==========================================================================

  int cycle = 0;
  int hold_count = 0;
  int hold_end = 0;
  int port_position;

  // +hold=N holds the port off for N cycles from each sample reset, as an
  // FFT engine may while its input buffer is full.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle < hold_end) begin
      fft_out_ready <= 1'b0;
    end else case (ready_mode)
      1:       fft_out_ready <= ~fft_out_ready;
      2:       fft_out_ready <= ($urandom % 4) != 0;
      3:       fft_out_ready <= !(cycle >= 60000 && cycle < 66000);
      4:       ;
      default: fft_out_ready <= 1'b1;
    endcase
  end

  // Holding the last two pairs of every symbol for 12 cycles sends the last
  // pair and the next symbol flag through the second skid entry.
  always @(negedge clk) begin
    if (ready_mode == 4) begin
      port_position = fft_out_symbol ? 0 : symbol_position + 1;
      if (fft_out_valid && port_position >= symbol_length - 2 && hold_count < 12) begin
        fft_out_ready = 1'b0;
        hold_count++;
      end else begin
        fft_out_ready = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (fft_out_valid && fft_out_ready) begin
      hold_count = 0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int step_total;
    logic [127:0] step;
    bit just_released;

    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("ready=%d", ready_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_mode));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("overrun=%d", expect_overrun));
    void'($urandom(seed));
    checking = ready_mode != 3 && expect_overrun == 0;

    $readmemh({case_path, "/counts.mem"}, counts);
    $readmemh({case_path, "/stimulus.mem"}, steps);
    $readmemh({case_path, "/pairs.mem"}, pairs);
    if (counts[2] != 0) $readmemh({case_path, "/tags.mem"}, tags);
    if (counts[3] != 0) $readmemh({case_path, "/gi_a.mem"}, gi_a);
    if (counts[4] != 0) $readmemh({case_path, "/gi_b.mem"}, gi_b);
    step_total = int'(counts[0]);

    drot_valid      = 1'b0;
    drot_n          = '0;
    a_re            = '0;
    a_im            = '0;
    b_re            = '0;
    b_im            = '0;
    p1_found_a      = 1'b0;
    p1_found_b      = 1'b0;
    p1_index_a      = '0;
    p1_index_b      = '0;
    sample_in_reset = 1'b0;
    pending_cfg     = '0;
    fft_out_ready   = 1'b1;

    idle_cycles(5);
    rst_n = 1'b1;
    idle_cycles(5);
    just_released = 1'b0;

    // After each reset the next sample comes in the first cycle out of reset.
    for (int k = 0; k < step_total; k++) begin
      step = steps[k];
      case (step[127:124])
        4'd0: begin
          if (!just_released) begin
            idle_cycles(gap_mode == 0 ? 7 : 7 + int'($urandom % 5));
            @(negedge clk);
          end
          just_released = 1'b0;
          drot_valid = 1'b1;
          drot_n     = step[123:108];
          a_re       = step[107:96];
          a_im       = step[95:84];
          b_re       = step[83:72];
          b_im       = step[71:60];
          p1_found_a = step[59];
          p1_found_b = step[58];
          p1_index_a = step[57:42];
          p1_index_b = step[41:26];
          @(negedge clk);
          drot_valid = 1'b0;
          p1_found_a = 1'b0;
          p1_found_b = 1'b0;
        end
        4'd1: begin
          idle_cycles(8);
          @(negedge clk);
          sample_in_reset = 1'b1;
          hold_end = cycle + hold_cycles;
          idle_cycles(64);
          @(negedge clk);
          sample_in_reset = 1'b0;
          just_released = 1'b1;
        end
        4'd3: begin
          idle_cycles(40);
          @(negedge clk);
          rst_n = 1'b0;
          idle_cycles(5);
          @(negedge clk);
          rst_n = 1'b1;
          pending_cfg = '0;
          just_released = 1'b1;
        end
        default: begin
          pending_cfg.fft_size     = step[20:19];
          pending_cfg.guard        = step[18:16];
          pending_cfg.pilot        = step[15:13];
          pending_cfg.data_symbols = step[12:1];
          pending_cfg.generation   = step[0];
        end
      endcase
    end

    idle_cycles(20000);

    if (checking) begin
      if (pair_count != int'(counts[1])) fail($sformatf("%0d pairs, expected %0d", pair_count, counts[1]));
      if (tag_count != int'(counts[2])) fail($sformatf("%0d tags, expected %0d", tag_count, counts[2]));
      if (gi_a_count != int'(counts[3])) fail($sformatf("%0d gi A, expected %0d", gi_a_count, counts[3]));
      if (gi_b_count != int'(counts[4])) fail($sformatf("%0d gi B, expected %0d", gi_b_count, counts[4]));
      if (fft_overrun) fail("overrun without back-pressure");
    end else begin
      if (!fft_overrun) fail("no overrun after a long stall");
    end
    if (accept_count != int'(counts[5])) fail($sformatf("%0d P1 accepted, expected %0d", accept_count, counts[5]));
    if (missing_count != int'(counts[6])) fail($sformatf("%0d branch_missing, expected %0d", missing_count, counts[6]));
    if (void_count != int'(counts[7])) fail($sformatf("%0d void_symbol, expected %0d", void_count, counts[7]));
    if (void_tag_count != void_count) fail($sformatf("%0d void tags for %0d void_symbol", void_tag_count, void_count));

    $display("window starts %0d/%0d, moved %0d/%0d", window_starts[0], window_starts[1], window_moves[0], window_moves[1]);
    $display("tag moves A +1 %0d -1 %0d, B +1 %0d -1 %0d", moves[0], moves[1], moves[2], moves[3]);
    $display("aligner peak fill A %0d B %0d", peak_fill[0], peak_fill[1]);
    $display("pairs %0d tags %0d void tags %0d gi %0d/%0d accepted %0d missing %0d void %0d overrun %0d",
             pair_count, tag_count, void_tag_count, gi_a_count, gi_b_count, accept_count, missing_count,
             void_count, fft_overrun);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10.0 * 4000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
