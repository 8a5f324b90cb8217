# ============================================================================
# grt.tcl
# Global route, repair on routed estimates and antennas
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 6_cts modes_corners
set ::clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Global route
# ============================================================================

# Capacity is taken off the lower layers before routing, so that the router
# keeps room for pin access and for the detailed router's detours there.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# ============================================================================
# Repair on routed estimates
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing grt_before_repair

repair_design

# The trees behind test_mode and scan_en were repaired on the placement, and
# the clock tree and routing have lengthened their wires since (1.67 ns of
# slew at a clock gate's SCE pin in sign-off). They are repaired again on the
# routes, freed for the step and with their case analysis lifted. The step
# keeps a share of every slew limit in hand for the detailed routes. The
# constraints are then read again, which holds both ports once more.
set static_ports [list test_mode $scan_enable_port]
keep_static_trees $static_ports 0
foreach port $static_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $static_slew_margin
load_timing
set static_cells [keep_static_trees $static_ports 1]
puts "test_mode and scan_en trees kept: $static_cells buffers and inverters"

repair_timing -setup -setup_margin $grt_setup_margin
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
check_placement

# ============================================================================
# Antennas
# ============================================================================

# The margin keeps each net clear of the ratio limit, since detailed routing
# lengthens some of the wires that global routing drew.
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement
set antenna_count [check_antennas -report_file $report_dir/grt_antennas.txt]
puts "antenna violations after repair: $antenna_count"

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing grt

save_stage 7_grt
