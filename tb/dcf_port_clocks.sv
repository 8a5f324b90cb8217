// ============================================================================
// dcf_port_clocks.sv
// SRAM macro port clock checker for the top-level testbench
// ============================================================================

// Bound into every SRAM macro. The selects are taken at the macro's own select
// pins and the reference is a model of the gate kept here, so no register of
// the wrapper is trusted. A port must see exactly one rising edge in a cycle
// whose select is active and in the cycle after it, and none in any other.
// The binds reach inside the block, which the sign-off bench must not do, so
// only the extra bench of the sign-off configuration compiles this file.
module dcf_tb_port_clocks (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  bit [1:0] selected [2];
  int       edges    [2];
  bit       armed;
  int       expected;
  string    name;

  initial begin
    name = $sformatf("%m");
    dcf_tb.macros_checked++;
  end

  always @(posedge clk0) edges[0]++;
  always @(posedge clk1) edges[1]++;

  // selects as the rising edge of the core clock takes them, the newest in bit 0
  always @(posedge dcf_tb.clk_core) begin
    selected[0] <= {selected[0][0], csb0 === 1'b0};
    selected[1] <= {selected[1][0], csb1 === 1'b0};
  end

  // Judged at the falling edge, so that each count holds exactly the edge
  // that the gate passed at the rising edge before it. The first falling edge
  // after the core reset only arms the check.
  always @(negedge dcf_tb.clk_core) begin
    for (int port = 0; port < 2; port++) begin
      expected = (selected[port] != 2'b00) ? 1 : 0;
      if (armed) begin
        dcf_tb.port_edges_checked += edges[port];
        if (edges[port] != expected) begin
          dcf_tb.fail($sformatf("%s: %0d edges at clk%0d, expected %0d (selects %b)", name, edges[port], port,
                                expected, selected[port]));
        end
      end
      edges[port] = 0;
    end
    armed = dcf_tb.rst_core_n && !dcf_tb.scan_en;
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_8x1024_8 dcf_tb_port_clocks port_clocks (.clk0, .csb0, .clk1, .csb1);
bind sky130_sram_2kbyte_1rw1r_32x512_8 dcf_tb_port_clocks port_clocks (.clk0, .csb0, .clk1, .csb1);
bind sky130_sram_1kbyte_1rw1r_32x256_8 dcf_tb_port_clocks port_clocks (.clk0, .csb0, .clk1, .csb1);
