// ============================================================================
// dcf_sram_512x32.sv
// 512x32 two-port SRAM wrapper with registered read
// ============================================================================

module dcf_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic        read_issued;
  logic        capture_clock;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  // selects held inactive in test mode
  assign write_select_n = ~(wr_en & ~test_mode);
  assign read_select_n  = ~(rd_en & ~test_mode);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // read capture
  // The macro drives dout1 after the falling edge, so the capture register
  // sits at the pins with no logic in front and loads one edge after a read.
  always_ff @(posedge clk) begin
    read_issued <= ~read_select_n;
  end

  dcf_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    rd_data <= macro_dout1;
  end

endmodule
