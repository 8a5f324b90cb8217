// ============================================================================
// dcf_aligner_tb.sv
// Aligner FIFO against a queue, with flush, padding, zero takes and overflow
// ============================================================================

`timescale 1ns/1ps

module dcf_aligner_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   seed = 1;
  int   errors = 0;

  always #5.0 clk = ~clk;

  // Reset falls 1 ns into the run, not at time 0, because a register with an
  // asynchronous reset on a gated clock is reset in simulation only by the
  // falling edge, and its gate stays closed in reset.
  initial #1 rst_n = 1'b0;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        drot_valid;
  logic [11:0] drot_re;
  logic [11:0] drot_im;
  logic        window_valid;
  logic [1:0]  window_move;
  logic        window_open;
  logic        flush;
  logic        take;
  logic        take_zero;
  logic        available;
  logic        not_empty;
  logic [11:0] out_re;
  logic [11:0] out_im;
  logic [1:0]  out_move;
  logic        overflow;

  dcf_aligner dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .drot_valid   (drot_valid),
    .drot_re      (drot_re),
    .drot_im      (drot_im),
    .window_valid (window_valid),
    .window_move  (window_move),
    .window_open  (window_open),
    .flush        (flush),
    .take         (take),
    .take_zero    (take_zero),
    .available    (available),
    .not_empty    (not_empty),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_move     (out_move),
    .overflow     (overflow)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [25:0] queue [$];
  logic [25:0] expected [$];
  logic [23:0] captured;
  logic        write_due;
  logic        expect_overflow;
  logic [1:0]  out_check;
  int          writes = 0;
  int          reads = 0;
  int          pads = 0;
  int          zero_takes = 0;
  int          overflows = 0;
  int          flushes = 0;
  int          peak = 0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // Checks run just before each rising edge, on the inputs of that edge.
  always @(negedge clk) begin
    if (rst_n) begin
      if (not_empty !== (queue.size() != 0)) fail($sformatf("not_empty %0d with %0d queued", not_empty, queue.size()));
      if (available !== (not_empty | ~window_open)) fail("available is not not_empty or a closed window");
    end
  end

  always @(posedge clk) begin
    int fill_before;
    if (rst_n) begin
      fill_before = queue.size();

      // output of a take two cycles back
      if (expected.size() != 0 && out_check[1]) begin
        if ({out_move, out_re, out_im} !== expected[0]) begin
          fail($sformatf("read %07h, expected %07h", {out_move, out_re, out_im}, expected[0]));
        end
        void'(expected.pop_front());
      end
      if (overflow !== expect_overflow) fail($sformatf("overflow %0d, expected %0d", overflow, expect_overflow));
      expect_overflow = 1'b0;

      if (flush) begin
        queue.delete();
        flushes++;
      end else begin
        if (take && take_zero) begin
          expected.push_back(26'd0);
          zero_takes++;
        end else if (take) begin
          if (queue.size() != 0) begin
            expected.push_back(queue.pop_front());
            reads++;
          end else begin
            expected.push_back(26'd0);
            pads++;
          end
        end
        if (window_valid) begin
          if (fill_before == 512) begin
            expect_overflow = 1'b1;
            overflows++;
          end else begin
            queue.push_back({window_move, captured});
            writes++;
          end
        end
      end
      if (queue.size() > peak) peak = queue.size();
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_check <= 2'b00;
    end else begin
      out_check <= {out_check[0], take & ~flush};
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Phase 0 mixes writes and takes, phase 1 fills past full, phase 2 drains
  // with the window closed so that padding follows.
  initial begin
    int phase;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    drot_valid   = 1'b0;
    drot_re      = '0;
    drot_im      = '0;
    window_valid = 1'b0;
    window_move  = 2'b00;
    window_open  = 1'b1;
    flush        = 1'b0;
    take         = 1'b0;
    take_zero    = 1'b0;
    expect_overflow = 1'b0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < 24000; cycle++) begin
      phase = cycle < 8000 ? 0 : cycle < 16000 ? 1 : 2;
      @(negedge clk);
      drot_valid   = 1'b0;
      window_valid = 1'b0;
      window_move  = 2'b00;
      flush        = 1'b0;
      take         = 1'b0;
      take_zero    = 1'b0;

      // write: capture, then mark two cycles later
      if (cycle % 3 == 0) begin
        drot_valid = 1'b1;
        drot_re    = 12'($urandom);
        drot_im    = 12'($urandom);
        captured   = {drot_re, drot_im};
      end
      if (cycle % 3 == 2 && phase != 2 && ($urandom % 4) != 0) begin
        window_valid = 1'b1;
        window_move  = 2'($urandom);
      end

      case (phase)
        0:       take = ($urandom % 3) == 0;
        1:       take = ($urandom % 8) == 0;
        default: take = ($urandom % 2) == 0;
      endcase
      window_open = phase != 2;

      // zero takes with samples held, and with the FIFO full
      if ((cycle >= 3000 && cycle < 3400) || (cycle >= 15000 && cycle < 15200) || (cycle >= 20000 && cycle < 20100)) begin
        take_zero = ($urandom % 2) == 0;
      end
      if (cycle == 5000 || cycle == 16500) begin
        flush = 1'b1;
        take  = 1'b0;
      end
    end

    repeat (4) @(posedge clk);
    $display("writes %0d reads %0d pads %0d zero takes %0d overflows %0d flushes %0d peak %0d",
             writes, reads, pads, zero_takes, overflows, flushes, peak);
    if (overflows == 0) fail("overflow never reached");
    if (pads == 0) fail("padding never reached");
    if (zero_takes == 0) fail("no zero take");
    if (peak != 512) fail($sformatf("peak fill %0d, expected 512", peak));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
