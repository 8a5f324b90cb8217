# ============================================================================
# dcf_common.sdc
# Clocks, port budgets and crossings of the dcf block
# ============================================================================

# The mode file sets dcf_mode (func or shift) and dcf_test_ports (held for
# sign-off, or free for synthesis and layout, which give the scan and reset
# ports a delay for the layout's constraint check) before it sources this
# file.

source /opt/signoff/sdc.tcl

if {$dcf_mode eq "shift"} {
  set core_period    50.0
  set sample_period  50.0
} else {
  set core_period    10.0
  set sample_period  21.875
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]

set_clock_uncertainty -setup 0.38 [get_clocks clk_core]
set_clock_uncertainty -setup 0.80 [get_clocks clk_sample]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_sample}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

if {$dcf_mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}

# test_mode is static within a mode and is held in every mode, the layout's
# included. Left free, it made the layout time and repair paths from test_mode
# into the SRAM selects, and the reset bypass at the functional period, which
# no mode has. The layout still times the bypass in its shift scenes.
set_case_analysis $test_value [get_ports test_mode]

# scan_en is static within a mode too, and is held in every mode as well.
# Left free in the layout, it was timed against the functional clock into
# every scan flop and clock gate, and the crossing bounds then ran from it
# into the clk_sample registers, paths that sign-off never times. The hold of
# the shift paths is repaired in the layout's shift scenes, where scan_en is
# held high.
set_case_analysis $test_value [get_ports scan_en]

# ============================================================================
# Derates and limits
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate
foreach macro {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# The macros' own 0.04 ns limit on address and mask pins is met by no cell and
# is taken out of the run-time view, so those pins are held to this limit.
set_max_transition 1.5 [current_design]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ============================================================================
# Core clock interfaces
# ============================================================================

set core_outside [at_mean_arrival clk_core]

if {$dcf_mode eq "shift"} {
  set fft_budget  20.0
  set dmp_budget  20.0
  set cfg_budget  20.0
  set test_budget 20.0
} else {
  set fft_budget  4.0
  set dmp_budget  5.0
  # the configuration ports reach the far side of the chip, whose flight time
  # does not shrink with the period, so their delay stays as at 80 MHz
  set cfg_budget  6.9
  # test ports keep the share of the period that shift gives them
  set test_budget 4.0
}

# FFT out and in, north
set fft_inputs  [get_ports {fft_out_ready fft_in_valid fft_in_a_re fft_in_a_im fft_in_b_re fft_in_b_im fft_in_carrier}]
set fft_outputs [get_ports {fft_out_valid fft_out_symbol fft_out_a_re fft_out_a_im fft_out_b_re fft_out_b_im fft_in_ready}]
set_input_delay  {*}$core_outside -max $fft_budget $fft_inputs
set_input_delay  {*}$core_outside -min 0.0         $fft_inputs
set_output_delay {*}$core_outside -max $fft_budget $fft_outputs
set_output_delay {*}$core_outside -min 0.0         $fft_outputs

# demapper, east
set dmp_inputs  [get_ports dmp_ready]
set dmp_outputs [get_ports {dmp_valid dmp_re dmp_im dmp_csi dmp_carrier}]
set_input_delay  {*}$core_outside -max $dmp_budget $dmp_inputs
set_input_delay  {*}$core_outside -min 0.0         $dmp_inputs
set_output_delay {*}$core_outside -max $dmp_budget $dmp_outputs
set_output_delay {*}$core_outside -min 0.0         $dmp_outputs

# configuration and status, south
set cfg_inputs  [get_ports {cfg_in_valid cfg_in_data cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data}]
set_input_delay  {*}$core_outside -max $cfg_budget $cfg_inputs
set_input_delay  {*}$core_outside -min 0.0         $cfg_inputs
set_output_delay {*}$core_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$core_outside -min 0.0         $cfg_outputs

# scan ports, south
set scan_inputs  [get_ports scan_in]
set scan_outputs [get_ports scan_out]
if {$dcf_mode eq "func"} {
  # the tester drives scan_in only in shift, so in functional mode it is static and only its wires are bounded
  set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
  # static in functional mode, so there is no hold check
  set_false_path -hold -from $scan_inputs
  # the tester reads scan_out only in shift, so in functional mode only its wires are bounded
  set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
  # not read in functional mode, so there is no hold check
  set_false_path -hold -to $scan_outputs
  if {$dcf_test_ports eq "free"} {
    # The layout's constraint check wants a delay on every port. The scan
    # ports get one of zero on the ideal core clock, so the bounds above time
    # them as sign-off does. A delay at the core latency made scan_in into the
    # clk_sample heads of the chains 0.02 ns short of its bound in the layout,
    # which then could not repair their hold in shift.
    set_input_delay  0.0 -clock clk_core $scan_inputs
    set_output_delay 0.0 -clock clk_core $scan_outputs
  }
} else {
  set_input_delay  {*}$core_outside -max $test_budget $scan_inputs
  set_input_delay  {*}$core_outside -min 0.0          $scan_inputs
  set_output_delay {*}$core_outside -max $test_budget $scan_outputs
  set_output_delay {*}$core_outside -min 0.0          $scan_outputs
}

# ============================================================================
# Sample clock interface
# ============================================================================

set sample_outside [at_mean_arrival clk_sample]

if {$dcf_mode eq "shift"} {
  set smp_budget 20.0
} else {
  set smp_budget 9.84
}

# samples in, west
set smp_inputs [get_ports {smp_a_i smp_a_q smp_a_valid smp_b_i smp_b_q smp_b_valid}]
set_input_delay {*}$sample_outside -max $smp_budget $smp_inputs
set_input_delay {*}$sample_outside -min 0.0         $smp_inputs

# ============================================================================
# Resets
# ============================================================================

if {$dcf_mode eq "shift"} {
  set_input_delay {*}$core_outside   -max 20.0 [get_ports rst_core_n]
  set_input_delay {*}$core_outside   -min 0.0  [get_ports rst_core_n]
  set_input_delay {*}$sample_outside -max 20.0 [get_ports rst_sample_n]
  set_input_delay {*}$sample_outside -min 0.0  [get_ports rst_sample_n]
} elseif {$dcf_test_ports eq "free"} {
  # In the layout the reset ports get input delays like the test ports, so
  # that its constraint check finds every input constrained. With test_mode
  # held low they reach only their synchronizers here, and the layout times
  # the bypass to every register in its shift scenes.
  set_input_delay {*}$core_outside   -max $test_budget [get_ports rst_core_n]
  set_input_delay {*}$core_outside   -min 0.0          [get_ports rst_core_n]
  set_input_delay {*}$sample_outside -max $test_budget [get_ports rst_sample_n]
  set_input_delay {*}$sample_outside -min 0.0          [get_ports rst_sample_n]
} else {
  # asserted asynchronously and released through the reset synchronizers, so only the wire to them is bounded
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_sample_n}]
  # the synchronizers remove any relation to a clock edge, so there is no hold check
  set_false_path -hold -from [get_ports {rst_core_n rst_sample_n}]
}

# ============================================================================
# Crossings
# ============================================================================

# Every path between the two clocks belongs to the sample FIFOs: Gray pointers
# into synchronizers and FIFO words that a synchronized pointer qualifies.
if {$dcf_mode ne "shift"} {
  # sample to core, bounded to one core period so a pointer settles before the next capture
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
  # sample to core, asynchronous, so there is no hold check
  set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
  # core to sample, the read pointer and reset state, bounded like the forward direction
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
  # core to sample, asynchronous, so there is no hold check
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
}
