// ============================================================================
// good.v
// Netlist of approved cells for the cell-list check
// ============================================================================

module stage (input clk, input a, input b, output q);
  wire n1;
  sky130_fd_sc_hd__nand2_2 u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 \q_reg (.CLK(clk), .D(n1), .Q(q));
endmodule

module stage$1 (input clk, input a, input b, output q);
  wire n1;
  sky130_fd_sc_hd__nand2_2 u_nand (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 \q_reg (.CLK(clk), .D(n1), .Q(q));
endmodule

module top (input clk, input a, input b, output q0, output q1, output tie);
  wire clk_buffered;
  sky130_fd_sc_hd__clkbuf_16 cts_root (.A(clk), .X(clk_buffered));
  stage u_stage0 (.clk(clk_buffered), .a(a), .b(b), .q(q0));
  stage$1 u_stage1 (.clk(clk_buffered), .a(b), .b(a), .q(q1));
  sky130_fd_sc_hd__conb_1 tie_cell (.HI(tie), .LO());
  sky130_fd_sc_hd__buf_1 hold_buffer (.A(a), .X());
  sky130_fd_sc_hd__tapvpwrvgnd_1 tap_0 ();
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (.clk0(clk));
endmodule
