// ============================================================================
// dcf_scan_tb.sv
// Scan shift through every chain of the gate netlist
// ============================================================================

`timescale 1ns/1ps

module dcf_scan_tb;

  localparam int    CHAINS       = 8;
  localparam int    EXTRA_CYCLES = 64;
  localparam int    MAX_LENGTH   = 4096;
  localparam real   HALF_NS      = 25.0;

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  // Both clock ports take the tester's 20 MHz clock as one synchronous pair.
  logic clk = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  dcf dut (
    .clk_core       (clk),
    .clk_sample     (clk),
    .rst_core_n     (1'b1),
    .rst_sample_n   (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_a_i        (12'h000),
    .smp_a_q        (12'h000),
    .smp_a_valid    (1'b0),
    .smp_b_i        (12'h000),
    .smp_b_q        (12'h000),
    .smp_b_valid    (1'b0),
    .fft_out_valid  (),
    .fft_out_ready  (1'b0),
    .fft_out_a_re   (),
    .fft_out_a_im   (),
    .fft_out_b_re   (),
    .fft_out_b_im   (),
    .fft_out_symbol (),
    .fft_in_valid   (1'b0),
    .fft_in_ready   (),
    .fft_in_a_re    (12'h000),
    .fft_in_a_im    (12'h000),
    .fft_in_b_re    (12'h000),
    .fft_in_b_im    (12'h000),
    .fft_in_carrier (13'h0000),
    .dmp_valid      (),
    .dmp_ready      (1'b0),
    .dmp_re         (),
    .dmp_im         (),
    .dmp_csi        (),
    .dmp_carrier    (),
    .cfg_in_valid   (1'b0),
    .cfg_in_ready   (),
    .cfg_in_data    (16'h0000),
    .cfg_out_valid  (),
    .cfg_out_ready  (1'b0),
    .cfg_out_data   ()
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d length %0d is out of range", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own random pattern. At every falling edge scan_out is
  // compared with the bit that entered the chain its length earlier, and then
  // the next bit is applied. The registers start unknown, so a register that
  // is skipped, doubled or not shifting turns up as a wrong or unknown bit.
  logic pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   first_bad  [CHAINS];
  int   seed;
  int   failed;
  logic expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + EXTRA_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = 0;
    end

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + EXTRA_CYCLES) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == EXTRA_CYCLES) begin
        $display("PASS  chain %0d shift     %0d bits out after %0d cycles, all as shifted in",
                 chain, compared[chain], length[chain]);
      end else begin
        $display("FAIL  chain %0d shift     %0d of %0d bits wrong after %0d cycles, first at cycle %0d",
                 chain, mismatches[chain], compared[chain], length[chain], first_bad[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
