# ============================================================================
# drt.tcl
# Fill, detailed route and extracted timing of the dcf block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 7_grt modes_corners
set ::clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max

# ============================================================================
# Fill
# ============================================================================

# Decap and fill cells go in ahead of detailed routing, so that the router
# sees their shapes and no wire has to make way for them afterwards.
filler_placement $fill_masters
global_connect
check_placement

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report_dir/drt_violations.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# ============================================================================
# Antennas
# ============================================================================

# Nets that still break a ratio get diodes, and the router goes over them
# again. The fill is taken out meanwhile to give the diodes room.
set antenna_count [check_antennas -report_file $report_dir/drt_antennas.txt]
puts "antenna violations after detailed route: $antenna_count"
for {set round 1} {$antenna_count > 0 && $round <= $antenna_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  detailed_placement
  filler_placement $fill_masters
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/drt_violations.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  set antenna_count [check_antennas -report_file $report_dir/drt_antennas.txt]
  puts "antenna violations after round $round: $antenna_count"
}

# The router cures some antennas with diodes of its own, whose supply pins
# are joined here.
global_connect
check_placement

save_stage 8_drt

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction comes after the save, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing drt
