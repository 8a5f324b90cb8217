// ============================================================================
// dcf_sram_1024x8.sv
// 1024x8 two-port SRAM wrapper with registered read
// ============================================================================

module dcf_sram_1024x8 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [7:0]  wr_data,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [7:0]  rd_data
);

  logic        write_select;
  logic        read_select;
  logic        write_issued;
  logic        read_issued;
  logic        write_clock;
  logic        read_clock;
  logic        capture_clock;
  logic [7:0]  macro_dout0;
  logic [7:0]  macro_dout1;

  // selects held inactive in test mode
  assign write_select = wr_en & ~test_mode;
  assign read_select  = rd_en & ~test_mode;

  // issued selects, one cycle
  always_ff @(posedge clk) begin
    write_issued <= write_select;
    read_issued  <= read_select;
  end

  // port clock gates
  // Each gate also passes the edge after a selected one. The macro registers
  // its select on every rising edge and drives the word line while the clock
  // is low, so a clock stopped after a selected edge would leave that row open.
  dcf_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_select | write_issued),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  dcf_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_select | read_issued),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_select),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (macro_dout0),
    .clk1   (read_clock),
    .csb1   (~read_select),
    .addr1  (rd_addr),
    .dout1  (macro_dout1)
  );

  // read capture
  // The macro drives dout1 after the falling edge, so the capture register
  // sits at the pins with no logic in front and loads one edge after a read.
  dcf_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    rd_data <= macro_dout1;
  end

  // macro clock edges
  // Sampled at the falling edge, where a gated clock is still high if the
  // rising edge of the cycle passed its gate, and an issued register holds the
  // select of that edge. Sampled at the rising edge, the gated clock would race
  // its gate. The checks are implications so that the unknown values before
  // reset pass in four states. The third check of each port finds a gate held
  // open, which costs only power and shows at no output.
  assert property (@(negedge clk) disable iff (scan_en) write_issued |-> write_clock);
  assert property (@(negedge clk) disable iff (scan_en) write_issued |=> write_clock);
  assert property (@(negedge clk) disable iff (scan_en) !write_issued |=> write_issued || !write_clock);
  assert property (@(negedge clk) disable iff (scan_en) read_issued |-> read_clock);
  assert property (@(negedge clk) disable iff (scan_en) read_issued |=> read_clock);
  assert property (@(negedge clk) disable iff (scan_en) !read_issued |=> read_issued || !read_clock);

  // select history
  // The edges judged again from the selects of the last two cycles, kept
  // apart from the issued registers, so that an issued register that is
  // stuck or wrong fails a check that does not read it. The scan enable of
  // the last edge is kept as well, since the gates pass every edge in shift.
  // Only these checks read the history, and synthesis removes it. The
  // history has no reset, so the checks wait for the two edges that fill it,
  // counted by a marker whose start value serves simulation alone.
  logic [1:0] write_history;
  logic [1:0] read_history;
  logic       shift_history;
  logic [1:0] history_filled = 2'b00;

  always_ff @(posedge clk) begin
    write_history  <= {write_history[0], write_select};
    read_history   <= {read_history[0], read_select};
    shift_history  <= scan_en;
    history_filled <= {history_filled[0], 1'b1};
  end

  assert property (@(negedge clk) disable iff (scan_en || !history_filled[1]) write_history != 2'b00 |-> write_clock);
  assert property (@(negedge clk) disable iff (scan_en || !history_filled[1]) write_clock |-> write_history != 2'b00 || shift_history);
  assert property (@(negedge clk) disable iff (scan_en || !history_filled[1]) read_history != 2'b00 |-> read_clock);
  assert property (@(negedge clk) disable iff (scan_en || !history_filled[1]) read_clock |-> read_history != 2'b00 || shift_history);

endmodule
