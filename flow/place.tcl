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

# Each macro drives its read data straight into the wrapper's capture
# register, within half a cycle and under the pin's load limit of 27.56 fF.
# The placer leaves some of these registers hundreds of um away, and its
# timing mode and design repair then put a buffer at the pin. Each capture
# register is therefore moved to the register sites just outside the channel
# in front of its pin and held there through global placement. Legalization
# then finds it a site.
set block        [ord::get_db_block]
set dbu          [$block getDefUnits]
set capture_gap  [expr {round(($macro_channel + $capture_offset) * $dbu)}]
set capture_registers {}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match $sram_read_data_pins [[$pin getMTerm] getName]]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # out through the nearest macro edge
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
      0 { set x [expr {[$box xMin] - $capture_gap}] }
      1 { set x [expr {[$box xMax] + $capture_gap}] }
      2 { set y [expr {[$box yMin] - $capture_gap}] }
      3 { set y [expr {[$box yMax] + $capture_gap}] }
    }

    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend capture_registers $inst
    }
  }
}
puts "read capture registers moved to their macro pins: [llength $capture_registers]"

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

# Every port that switches gets a buffer of its own, so that the port sees
# one known cell. A fanout bound on the scan_en port starts its buffer tree,
# and the slew and load limits shape the levels below. The same bound on the
# whole design put 1,700 small fanout buffers on data nets and cost the
# combiner path.
set_max_fanout $scan_enable_max_fanout [get_ports $scan_enable_port]
estimate_parasitics -placement
buffer_ports
repair_design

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
