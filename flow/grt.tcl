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
