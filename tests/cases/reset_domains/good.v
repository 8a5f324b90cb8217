// ============================================================================
// good.v
// Reset-domain case: every reset from its own domain, a spare tied off
// ============================================================================

module reset_sync(clk, rst_in_n, test_mode, rst_out_n, one);
  input clk;
  input rst_in_n;
  input test_mode;
  output rst_out_n;
  input one;
  wire first_stage;
  wire second_stage;
  sky130_fd_sc_hd__dfrtp_1 first_stage_reg (.CLK(clk), .D(one), .Q(first_stage), .RESET_B(rst_in_n));
  sky130_fd_sc_hd__dfrtp_1 second_stage_reg (.CLK(clk), .D(first_stage), .Q(second_stage), .RESET_B(rst_in_n));
  sky130_fd_sc_hd__mux2_2 test_mux (.A0(second_stage), .A1(rst_in_n), .S(test_mode), .X(rst_out_n));
endmodule

module dcf(clk_core, clk_sample, rst_core_n, rst_sample_n, test_mode, data, result);
  input clk_core;
  input clk_sample;
  input rst_core_n;
  input rst_sample_n;
  input test_mode;
  input [1:0] data;
  output [1:0] result;
  wire rst_n;
  wire rst_n_buffered;
  wire rst_sample_sync_n;
  wire high;
  wire low;
  wire core_clock;
  wire gated_clock;
  wire sample_copy;
  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));
  reset_sync u_rst_core (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(rst_n), .one(high));
  reset_sync u_rst_sample (.clk(clk_sample), .rst_in_n(rst_sample_n), .test_mode(test_mode), .rst_out_n(rst_sample_sync_n), .one(high));
  sky130_fd_sc_hd__buf_4 reset_buffer (.A(rst_n), .X(rst_n_buffered));
  sky130_fd_sc_hd__clkbuf_4 clock_buffer (.A(clk_core), .X(core_clock));
  sky130_fd_sc_hd__sdlclkp_2 clock_gate (.CLK(core_clock), .GATE(data[0]), .SCE(low), .GCLK(gated_clock));
  sky130_fd_sc_hd__dfrtp_1 core_reg (.CLK(gated_clock), .D(sample_copy), .Q(result[0]), .RESET_B(rst_n_buffered));
  sky130_fd_sc_hd__dfrtp_1 sample_reg (.CLK(clk_sample), .D(data[1]), .Q(sample_copy), .RESET_B(high));
  sky130_fd_sc_hd__dfrtp_1 sample_reset_reg (.CLK(clk_sample), .D(data[1]), .Q(result[1]), .RESET_B(rst_sample_sync_n));
  wire spare_0_low;
  wire spare_0_high;
  sky130_fd_sc_hd__conb_1 spare_0_tie (.HI(spare_0_high), .LO(spare_0_low));
  sky130_fd_sc_hd__sdfrtp_2 spare_0_flop (.CLK(spare_0_low), .D(spare_0_low), .SCD(spare_0_low), .SCE(spare_0_low), .RESET_B(spare_0_high));
  sky130_fd_sc_hd__fill_1 FILLER_0_0 ();
endmodule
