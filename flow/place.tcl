# ============================================================================
# place.tcl
# Timing-driven placement of the stitched dcf block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch
load_timing
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ============================================================================
# Read capture registers
# ============================================================================

# The capture registers keep the places in front of their macro pins that
# the first placement gave them (scan_stitch.tcl) through global placement.
# Legalization then finds each a site.
set capture_registers {}
foreach place [read_capture_places] {
  lassign $place inst x y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend capture_registers $inst
}

# ============================================================================
# Global placement
# ============================================================================

# Goes on from the placement that the chains were stitched on.
global_placement -timing_driven -skip_initial_place \
  -density $place_density -random_seed $place_seed

foreach inst $capture_registers {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Design repair
# ============================================================================

# test_mode and scan_en are held by case analysis, as in every mode, so
# timing sees no transition on their nets, and port buffering and design
# repair would leave them alone. Their nets run across the die to every SRAM
# wrapper, reset bypass, clock gate and scan flop, and sign-off still holds
# their slew and load to the limits, so both steps run with the case
# analysis lifted.
set static_ports [list test_mode $scan_enable_port]
foreach port $static_ports {
  unset_case_analysis [get_ports $port]
}

# Every port that switches gets a buffer of its own, so that the port sees
# one known cell. A fanout bound on the scan_en port starts its buffer tree,
# and the slew and load limits shape the levels below. The same bound on the
# whole design put 1,700 small fanout buffers on data nets and cost the
# combiner path.
set_max_fanout $scan_enable_max_fanout [get_ports $scan_enable_port]
estimate_parasitics -placement
buffer_ports
repair_design

foreach port $static_ports {
  set_case_analysis 0 [get_ports $port]
}

# Timing repair in the later stages sees those buffers and inverters as
# doing nothing on a constant net and takes them out again, so the trees of
# buffers and inverters behind both ports are kept as they stand.
set mode_cells [keep_static_trees $static_ports 1]
puts "test_mode and scan_en trees kept: $mode_cells buffers and inverters"

# ============================================================================
# Spare cells
# ============================================================================

# Global placement can leave a register over a macro. The cells are made
# legal first, so that the spare groups are sought from the places that the
# registers keep.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

source [file join [file dirname [info script]] spares.tcl]

# ============================================================================
# Detailed placement
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 3 > $report_dir/place_setup.txt
report_checks -path_delay max -format end -group_path_count 40 > $report_dir/place_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
report_release_trees $report_dir/place_release.txt
report_spares

save_stage 5_place
write_verilog $layout_dir/placed.v

# ============================================================================
# Congestion estimate
# ============================================================================

# A global route of the placement, for its congestion report only. The
# database is not saved again, so routing starts afresh in its own stage.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
