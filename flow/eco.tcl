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

# ============================================================================
# SRAM input pins
# ============================================================================

source [file join [file dirname [info script]] sram_inputs.tcl]

set long_inputs [long_sram_inputs]
puts "sram inputs: [llength $long_inputs] with more than $sram_input_wire_limit um of met3 or met4 near the pin"

# Nearest free site to a point, taken off the free row segments
proc take_nearest_site {x y width} {
  global free_segments
  set best {}
  set best_distance 1e30
  dict for {row segments} $free_segments {
    lassign $row row_y site_width orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    foreach segment $segments {
      lassign $segment x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set sites [expr {round(double($x - $x0) / $site_width)}]
      set left [expr {min(max($x0 + $sites * $site_width, $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
      set distance [expr {abs($left - $x) + $dy}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $segment $left]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best row segment left
  lassign $segment x0 x1
  set kept [lsearch -all -inline -not -exact [dict get $free_segments $row] $segment]
  if {$left > $x0} {
    lappend kept [list $x0 $left]
  }
  if {$left + $width < $x1} {
    lappend kept [list [expr {$left + $width}] $x1]
  }
  dict set free_segments $row $kept
  return [list $left [lindex $row 0] [lindex $row 2] $best_distance]
}

# Each such pin gets its own buffer on the free site nearest to it. The old
# nets lose their wires, since those still reach the pins.
if {[llength $long_inputs] > 0} {
  remove_fillers
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # Decap cells count as free, since remove_fillers keeps them. Those under
  # a buffer are taken out, and fill is laid again after legalization.
  set taken [dict create]
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] in $fill_masters} {
      dict lappend decaps [$box yMin] [list [$box xMin] [$box xMax] $inst]
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set free_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set key [list [$box yMin] [[$row getSite] getWidth] [$row getOrient]]
    set cells [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    set cursor [$box xMin]
    set segments {}
    foreach cell $cells {
      lassign $cell x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $cursor} {
        lappend segments [list $cursor $x0]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < [$box xMax]} {
      lappend segments [list $cursor [$box xMax]]
    }
    dict lappend free_segments $key {*}$segments
  }

  set buffer_master [[ord::get_db] findMaster $sram_input_buffer]
  set buffer_width  [$buffer_master getWidth]
  set farthest 0.0
  global_route -start_incremental
  foreach iterm $long_inputs {
    set old_net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set site [take_nearest_site $x $y $buffer_width]
    if {$site eq ""} {
      puts "sram inputs: no free site for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lassign $site left bottom orient distance
    set farthest [expr {max($farthest, $distance / double($dbu))}]
    insert_buffer -buffer_cell $sram_input_buffer \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]] \
      -buffer_name sram_input -net_name sram_input
    set buffer_inst [[[$iterm getNet] getFirstOutput] getInst]
    $buffer_inst setOrient $orient
    $buffer_inst setLocation $left $bottom
    $buffer_inst setPlacementStatus PLACED
    set kept {}
    foreach decap [expr {[dict exists $decaps $bottom] ? [dict get $decaps $bottom] : {}}] {
      lassign $decap x0 x1 decap_inst
      if {$x0 < $left + $buffer_width && $left < $x1} {
        odb::dbInst_destroy $decap_inst
      } else {
        lappend kept $decap
      }
    }
    dict set decaps $bottom $kept
    if {[$old_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$old_net getWire]
    }
  }
  puts "sram inputs: farthest buffer [format %.1f $farthest] um from its pin"
  detailed_placement
  global_route -end_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $fill_masters
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/eco_sram_violations.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  global_connect
  set antenna_count [check_antennas -report_file $report_dir/eco_antennas.txt]
  puts "sram inputs: [llength $long_inputs] buffered, antenna violations $antenna_count"
  set left_over [llength [long_sram_inputs]]
  puts "sram inputs: $left_over still over the limit"
  if {$left_over > 0} {
    puts stderr "ERROR: $left_over SRAM inputs keep long met3 or met4 wiring"
    exit 1
  }
  extract_parasitics -for_timing -ext_model_file $rc_rules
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
