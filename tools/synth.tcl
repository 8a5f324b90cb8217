# ============================================================================
# synth.tcl
# gatesyn synthesis of the dcf block or one unit
# ============================================================================

# Inputs come from the environment that tools/tools.mk sets up.
set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set sources    $env(SYNTH_SOURCES)
set sdc_file   $env(SYNTH_SDC)
set std_lib    $env(SYNTH_STD_LIB)
set macro_libs $env(SYNTH_MACRO_LIBS)
set lef_files  $env(SYNTH_LEFS)
set dont_use   $env(SYNTH_DONT_USE)
set threads    $env(SYNTH_THREADS)
set resets     $env(SYNTH_RESETS)
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]

file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# the standard cells come first, since the first library sets the units
read_liberty $std_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef {*}$lef_files

set handle [open $dont_use]
set banned [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $banned] == 0} {
  error "synth.tcl: empty dont-use list $dont_use"
}
set_dont_use $banned

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count $threads

# ============================================================================
# Registers and hierarchy
# ============================================================================

# Registers keep their names, values and polarity, so that the register-level
# equivalence of sign-off pairs them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module stays, so the instance paths of the specification reach the
# layout and each unit can be counted.
set_keep_hierarchy -all

# ============================================================================
# Design and constraints
# ============================================================================

foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top $top -include rtl {*}$sources
set_reset_inputs $resets
read_sdc -read_dir /opt/signoff $sdc_file

# always-enabled clock gates would otherwise be dissolved
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
puts "synth.tcl: [llength $gates] clock gate cells held"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ============================================================================
# Synthesis and results
# ============================================================================

synthesize -stages $out_dir/stages

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cells_by_module.txt
report_cell_usage -flat      > $out_dir/cells_flat.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types -violators > $out_dir/limits.txt
report_self_check            > $out_dir/self_check.txt

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
