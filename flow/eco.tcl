# ============================================================================
# eco.tcl
# Repair of the routed block and its final views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 8_drt modes_corners
set ::clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
set rc_rules $platform_dir/rcx_patterns.rules

# ============================================================================
# Violations left by routing
# ============================================================================

proc routed_violations {} {
  global eco_setup_margin eco_hold_margin
  set violations {}
  if {[worst_slack -max] < $eco_setup_margin} {
    lappend violations "setup [format %.3f [worst_slack -max]]"
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    lappend violations "hold [format %.3f [worst_slack -min]]"
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
                             capacitance [sta::max_capacitance_violation_count] \
                             fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend violations "$kind $count"
    }
  }
  return $violations
}

extract_parasitics -for_timing -ext_model_file $rc_rules
set violations [routed_violations]
puts "eco: violations on the routed block: [expr {[llength $violations] ? [join $violations {, }] : {none}}]"

# ============================================================================
# Repair rounds
# ============================================================================

# Each round repairs on extracted wires, then lets the router mend only the
# nets that the changes touched. Fill makes way for the new cells and is laid
# again before routing.
for {set round 1} {[llength $violations] > 0 && $round <= $eco_rounds} {incr round} {
  remove_fillers
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -end_incremental

  # The padding is dropped once the cells are legal. Fill takes the padded
  # sites beside each conb_1, as in the drt stage, and check_placement would
  # otherwise fail the padding (DPL-0011).
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $fill_masters
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/eco_violations.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  global_connect
  set antenna_count [check_antennas -report_file $report_dir/eco_antennas.txt]
  puts "eco round $round: antenna violations $antenna_count"

  extract_parasitics -for_timing -ext_model_file $rc_rules
  set violations [routed_violations]
  puts "eco round $round: violations left: [expr {[llength $violations] ? [join $violations {, }] : {none}}]"
}
report_stage_timing final

# ============================================================================
# Final views
# ============================================================================

write_db  $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "saved $layout_dir/final.odb, final.def and final.v"

# Extraction comes after the save, because it drops the router's patches.
extract_parasitics -ext_model_file $rc_rules
write_spef $layout_dir/final.spef
