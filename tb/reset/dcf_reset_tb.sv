// ============================================================================
// dcf_reset_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module dcf_reset_tb;

  localparam real CORE_HALF_NS   = 5.0;
  localparam real SAMPLE_HALF_NS = 10.9375;
  localparam int  RESET_CYCLES   = 8;
  localparam int  CHECKED_CYCLES = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core     = 1'b0;
  logic clk_sample   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_sample_n = 1'b0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(SAMPLE_HALF_NS) clk_sample = ~clk_sample;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [7:0]  scan_out;
  logic        fft_out_valid;
  logic        fft_out_symbol;
  logic [11:0] fft_out_a_re;
  logic [11:0] fft_out_a_im;
  logic [11:0] fft_out_b_re;
  logic [11:0] fft_out_b_im;
  logic        fft_in_ready;
  logic        dmp_valid;
  logic [11:0] dmp_re;
  logic [11:0] dmp_im;
  logic [7:0]  dmp_csi;
  logic [12:0] dmp_carrier;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [15:0] cfg_out_data;

  dcf dut (
    .clk_core       (clk_core),
    .clk_sample     (clk_sample),
    .rst_core_n     (rst_core_n),
    .rst_sample_n   (rst_sample_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .smp_a_i        (12'h000),
    .smp_a_q        (12'h000),
    .smp_a_valid    (1'b0),
    .smp_b_i        (12'h000),
    .smp_b_q        (12'h000),
    .smp_b_valid    (1'b0),
    .fft_out_valid  (fft_out_valid),
    .fft_out_ready  (1'b0),
    .fft_out_a_re   (fft_out_a_re),
    .fft_out_a_im   (fft_out_a_im),
    .fft_out_b_re   (fft_out_b_re),
    .fft_out_b_im   (fft_out_b_im),
    .fft_out_symbol (fft_out_symbol),
    .fft_in_valid   (1'b0),
    .fft_in_ready   (fft_in_ready),
    .fft_in_a_re    (12'h000),
    .fft_in_a_im    (12'h000),
    .fft_in_b_re    (12'h000),
    .fft_in_b_im    (12'h000),
    .fft_in_carrier (13'h0000),
    .dmp_valid      (dmp_valid),
    .dmp_ready      (1'b0),
    .dmp_re         (dmp_re),
    .dmp_im         (dmp_im),
    .dmp_csi        (dmp_csi),
    .dmp_carrier    (dmp_carrier),
    .cfg_in_valid   (1'b0),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (16'h0000),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (1'b0),
    .cfg_out_data   (cfg_out_data)
  );

  // The kit's SRAM models print every access unless told otherwise. A flat
  // netlist names each macro by its whole path.
`ifdef FLAT_NETLIST
  defparam dut.\u_p1_a/u_delay_line/u_macro .VERBOSE = 0;
  defparam dut.\u_p1_b/u_delay_line/u_macro .VERBOSE = 0;
  defparam dut.\u_gi_a/u_window/u_macro .VERBOSE = 0;
  defparam dut.\u_gi_b/u_window/u_macro .VERBOSE = 0;
  defparam dut.\u_align_a/u_delay_line/u_macro .VERBOSE = 0;
  defparam dut.\u_align_b/u_delay_line/u_macro .VERBOSE = 0;
  defparam dut.\u_pilot_a/u_store0/u_macro .VERBOSE = 0;
  defparam dut.\u_pilot_a/u_store1/u_macro .VERBOSE = 0;
  defparam dut.\u_pilot_b/u_store0/u_macro .VERBOSE = 0;
  defparam dut.\u_pilot_b/u_store1/u_macro .VERBOSE = 0;
`else
  defparam dut.u_p1_a.u_delay_line.u_macro.VERBOSE = 0;
  defparam dut.u_p1_b.u_delay_line.u_macro.VERBOSE = 0;
  defparam dut.u_gi_a.u_window.u_macro.VERBOSE = 0;
  defparam dut.u_gi_b.u_window.u_macro.VERBOSE = 0;
  defparam dut.u_align_a.u_delay_line.u_macro.VERBOSE = 0;
  defparam dut.u_align_b.u_delay_line.u_macro.VERBOSE = 0;
  defparam dut.u_pilot_a.u_store0.u_macro.VERBOSE = 0;
  defparam dut.u_pilot_a.u_store1.u_macro.VERBOSE = 0;
  defparam dut.u_pilot_b.u_store0.u_macro.VERBOSE = 0;
  defparam dut.u_pilot_b.u_store1.u_macro.VERBOSE = 0;
`endif

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // In a netlist each scan output is the last register of its chain, a data
  // register without reset in functional mode, so only the RTL's tied scan
  // outputs count as controls. The scan shift check covers the chains.
`ifdef FLAT_NETLIST
  localparam int CONTROLS = 5;
`else
  localparam int CONTROLS = 13;
`endif

  string      control_name [CONTROLS];
  logic       control      [CONTROLS];
  int         first_unknown[CONTROLS];
  int         unknown_count[CONTROLS];

  initial begin
    control_name[0] = "fft_out_valid";
    control_name[1] = "fft_in_ready";
    control_name[2] = "dmp_valid";
    control_name[3] = "cfg_in_ready";
    control_name[4] = "cfg_out_valid";
`ifndef FLAT_NETLIST
    for (int chain = 0; chain < 8; chain++) begin
      control_name[5 + chain] = $sformatf("scan_out[%0d]", chain);
    end
`endif
  end

  always_comb begin
    control[0] = fft_out_valid;
    control[1] = fft_in_ready;
    control[2] = dmp_valid;
    control[3] = cfg_in_ready;
    control[4] = cfg_out_valid;
`ifndef FLAT_NETLIST
    for (int chain = 0; chain < 8; chain++) begin
      control[5 + chain] = scan_out[chain];
    end
`endif
  end

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are held from time 0 and released together. The outputs are
  // sampled at every falling core edge from the second cycle of reset on.
  int cycle;
  int data_unknown;
  int failed;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = 0;
      unknown_count[index] = 0;
    end
    data_unknown = 0;

    repeat (2) @(negedge clk_core);
    for (cycle = -RESET_CYCLES + 2; cycle < CHECKED_CYCLES; cycle++) begin
      if (cycle == 0) begin
        rst_core_n   = 1'b1;
        rst_sample_n = 1'b1;
      end
      @(negedge clk_core);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown_count[index]++;
        end
      end
      if ($isunknown({fft_out_a_re, fft_out_a_im, fft_out_b_re, fft_out_b_im, fft_out_symbol,
                      dmp_re, dmp_im, dmp_csi, dmp_carrier, cfg_out_data})) begin
        data_unknown++;
      end
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("PASS  %s known in every cycle from reset cycle 2 to cycle %0d after release",
                 padded(control_name[index], 14), CHECKED_CYCLES - 1);
      end else begin
        $display("FAIL  %s unknown in %0d cycles, first at cycle %0d (cycle 0 is the release)",
                 padded(control_name[index], 14), unknown_count[index], first_unknown[index]);
        failed++;
      end
    end
    $display("note: data outputs held an unknown bit in %0d of %0d cycles, and are not judged",
             data_unknown, CHECKED_CYCLES + RESET_CYCLES - 2);
    if (failed != 0) begin
      $error("four-state reset check: %0d control outputs unknown", failed);
    end else begin
      $display("four-state reset check: PASS, %0d control outputs known", CONTROLS);
    end
    $finish;
  end

endmodule
