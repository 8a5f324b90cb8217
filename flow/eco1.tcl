# ============================================================================
# eco1.tcl
# ECO 1: offset read-back built into the released layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set start_db  [setting_from_env ECO_START_DB $project_root/build/layout/final.odb]
set cone_file [setting_from_env ECO_CONES    $layout_dir/cones.tcl]
require_file $start_db
require_file $cone_file

load_libraries modes_corners
read_db $start_db
apply_dont_use
set ::clock_tree_built 1
load_timing
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set rc_rules $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set db    [ord::get_db]

# Inputs that the released configuration unit lacks, with the register bits
# that drive them: offset_a = phase_step_a[23:8] and offset_b likewise.
set new_input_sources {
  u_cfg.offset_a {u_cfo_a/phase_step 8}
  u_cfg.offset_b {u_cfo_b/phase_step 8}
}

# ============================================================================
# Start database
# ============================================================================

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

# The database escapes the brackets of bus names, the cone file does not.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set start_cells [dict create]
set registers   [dict create]
set instances   [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set instances $name $inst
  if {[[$inst getMaster] isSequential]} {
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}
set start_fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    incr start_fill
  }
}
puts "eco1: start database $start_db, [dict size $start_cells] instances, $start_fill of them fill"

proc report_slack {label} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "eco1 %s: %-10s setup %7.3f ns  hold %7.3f ns" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

extract_parasitics -for_timing -ext_model_file $rc_rules
report_slack before
report_checks -path_delay max -scene func_slow -digits 3 > $report_dir/eco1_setup_before.txt

# ============================================================================
# Cones of the changed registers
# ============================================================================

# The cone file names each source by a register, by a pin of the released
# unit that reads it, or by a new input of the unit.
set cone_sources {}
set cone_cells   {}
set cone_targets {}
proc eco_source {net kind object pin} { lappend ::cone_sources [list $net $kind $object $pin] }
proc eco_cell {name master connections} { lappend ::cone_cells [list $name $master $connections] }
proc eco_target {register pin net} { lappend ::cone_targets [list $register $pin $net] }
source $cone_file
puts "eco1: [llength $cone_cells] cells, [llength $cone_sources] sources, [llength $cone_targets] register pins"

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# A source is taken ahead of the buffers that the layout put on its net,
# since those were sized for the loads that the net had.
proc unbuffered {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
                             [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set eco_nets [dict create]
foreach source $cone_sources {
  lassign $source name kind object pin
  switch $kind {
    register {
      set net [pin_net [register_inst $object] $pin]
    }
    reader {
      if {![dict exists $instances $object]} {
        error "eco1: no instance $object in the start database"
      }
      set net [pin_net [dict get $instances $object] $pin]
    }
    port {
      if {![regexp {^(.*)\[([0-9]+)\]$} $object -> port bit] || ![dict exists $new_input_sources $port]} {
        error "eco1: no source given for the new input $object"
      }
      lassign [dict get $new_input_sources $port] register offset
      set net [pin_net [register_inst "$register\[[expr {$bit + $offset}]\]"] Q]
    }
    default {
      error "eco1: unknown source kind $kind"
    }
  }
  dict set eco_nets $name [unbuffered $net]
}

# ============================================================================
# Netlist edits
# ============================================================================

# Every start cell is locked while the new cells are legalized, so that
# only they are placed. The session opened here routes, at its end, the nets
# whose wires the edits take away.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco1: [llength $locked] start cells locked"
global_route -start_incremental

set added   {}
set touched {}
foreach cell $cone_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [is_dont_use $master_name]} {
    error "eco1: $master_name is not an approved cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    if {![dict exists $eco_nets $net_name]} {
      dict set eco_nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $eco_nets $net_name]
    lappend touched [[dict get $eco_nets $net_name] getName]
  }
  lappend added $inst
}

set orphans {}
foreach target $cone_targets {
  lassign $target register pin net_name
  set iterm [[register_inst $register] findITerm $pin]
  lappend orphans [$iterm getNet]
  lappend touched [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $eco_nets $net_name]
}

# Cells whose outputs drive nothing any more are taken out, from the old
# data pins of the changed registers backwards.
proc signal_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [signal_iterms $net] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set freed   [dict create]
set worklist $orphans
while {[llength $worklist] > 0} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [signal_iterms $net] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads [$iterm getNet]]} {
      set live 1
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} {
    continue
  }
  lappend removed [list [$inst getName] [$master getName]]
  dict set freed $inst 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend touched [$input getName]
    if {$input ni $worklist} {
      lappend worklist $input
    }
  }
}
puts "eco1: [llength $added] cells added, [llength $removed] cells removed as dead"

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean place of the placed cells on its nets,
# which puts the cones beside the configuration unit's registers. Three
# passes reach cells that connect only to other new cells.
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [signal_iterms $net] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}

# Fill within a margin of each new cell gives up its sites to it. The margin
# is marked in bins of 5 um, so one pass over the fill finds what to take out.
set dbu [$block getDefUnits]

proc free_fill_near {insts margin_um} {
  global dbu block freed
  set bin    [expr {5 * $dbu}]
  set margin [expr {round($margin_um * $dbu)}]
  set marked [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    for {set column [expr {($x - $margin) / $bin}]} {$column <= ($x + $margin) / $bin} {incr column} {
      for {set row [expr {($y - $margin) / $bin}]} {$row <= ($y + $margin) / $bin} {incr row} {
        dict set marked "$column $row" 1
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $bin}]
    if {[dict exists $marked "[expr {[$box xMin] / $bin}] $row"] ||
        [dict exists $marked "[expr {[$box xMax] / $bin}] $row"]} {
      dict set freed $inst 1
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

puts "eco1: [free_fill_near $added 10] fill cells taken out beside the new cells"

detailed_placement
global_connect

# The tie-cell padding serves the new cells only: in the released layout fill
# abuts tie cells, which the padding check would count.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Every net that gained or lost a pin is routed again from the global route.
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco1: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
foreach inst $locked {
  if {![dict exists $freed $inst]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file $report_dir/eco1_placement.txt
detailed_route -output_drc $report_dir/eco1_violations.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
global_connect
extract_parasitics -for_timing -ext_model_file $rc_rules

# ============================================================================
# Repair
# ============================================================================

# Limits keep a margin on the ECO's nets, since the flow's extraction reads
# up to about 10% less capacitance than sign-off's.
set eco_setup_margin 0.0
set eco_hold_margin  0.02
set eco_slew_margin  20
set eco_cap_margin   20
set eco_rounds       3

proc eco_violations {} {
  global eco_setup_margin eco_hold_margin report_dir
  set violations {}
  if {[worst_slack -max] < $eco_setup_margin} {
    lappend violations "setup [format %.3f [worst_slack -max]]"
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    lappend violations "hold [format %.3f [worst_slack -min]]"
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
                             capacitance [sta::max_capacitance_violation_count] \
                             fanout [sta::max_fanout_violation_count] \
                             antenna [check_antennas -report_file $report_dir/eco1_antennas.txt]] {
    if {$count > 0} {
      lappend violations "$kind $count"
    }
  }
  return $violations
}

report_slack "after edits"
set violations [eco_violations]
puts "eco1: violations after the edits: [expr {[llength $violations] ? [join $violations {, }] : {none}}]"

# A round repairs what the edits broke with buffers, hold cells and diodes
# only. Start cells are dont_touch and locked meanwhile, so that none is
# resized, taken out or moved, and so are the start nets that the edits did
# not touch. The first round always repairs slew and capacitance of the
# ECO's nets with the margins above.
set changed_nets [dict create]
foreach name $touched {
  dict set changed_nets $name 1
}
foreach inst $added {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]]} {
    dict set start_nets [$net getName] 1
  }
}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
for {set round 1} {($round == 1 || [llength $violations] > 0) && $round <= $eco_rounds} {incr round} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]
        && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set locked {}
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {![is_fill $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  # only the repairs that the violations call for, so that no other net of
  # the released layout is touched
  set kinds [lmap violation $violations {lindex $violation 0}]
  global_route -start_incremental
  if {$round == 1 || [llength [lsearch -all -inline -regexp $kinds {^(slew|capacitance|fanout)$}]] > 0} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  }
  if {"setup" in $kinds} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {"hold" in $kinds} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  if {"antenna" in $kinds} {
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  }
  set repair_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $added_names $name] && ![is_fill $inst]} {
      lappend repair_cells $inst
    }
  }
  puts "eco1 round $round: [llength $repair_cells] repair cells,\
    [free_fill_near $repair_cells 10] fill cells taken out beside them"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  global_route -end_incremental
  foreach inst $locked {
    if {![dict exists $freed $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  global_connect
  check_placement
  detailed_route -output_drc $report_dir/eco1_violations.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
  global_connect
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set violations [eco_violations]
  puts "eco1 round $round: violations left: [expr {[llength $violations] ? [join $violations {, }] : {none}}]"
}

# ============================================================================
# Fill and views
# ============================================================================

filler_placement -prefix ECO1_FILLER_ $fill_masters
global_connect
check_placement
report_slack after
report_checks -path_delay max -scene func_slow -digits 3 > $report_dir/eco1_setup_after.txt

# cells added, removed, resized and moved against the start database
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0]
set final_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  set fill [is_fill $inst]
  if {![dict exists $start_cells $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    continue
  }
  lassign [dict get $start_cells $name] location master_name
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
  }
  if {$master_name ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $final_names $name]} {
    dict incr counts [expr {[lindex $entry 1] in $fill_masters ? "fill_removed" : "removed"}]
  }
}
set report [open $report_dir/eco1_changes.txt w]
dict for {key value} $counts {
  puts $report "$key $value"
  puts "eco1: cells $key $value"
}
foreach entry $removed {
  puts $report "removed [join $entry { }]"
}
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $report
if {[dict get $counts moved] > 0 || [dict get $counts resized] > 0} {
  error "eco1: start cells were moved or resized"
}

write_db  $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "saved $layout_dir/final.odb, final.def and final.v"
