# ============================================================================
# dcf_unit.sdc
# Clocks of one unit synthesized alone, for its size
# ============================================================================

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.38 [get_clocks clk]

# only the sample FIFO has a sample-side clock port
if {[llength [get_ports -quiet clk_sample]] > 0} {
  create_clock -name clk_sample -period 21.875 [get_ports clk_sample]
  set_clock_uncertainty -setup 0.80 [get_clocks clk_sample]

  # FIFO crossings, bounded as at the top
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk]
  # FIFO crossings, bounded as at the top
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_sample]
}
