# ============================================================================
# eco2_edit.tcl
# Spare-gate rewiring of the read-response ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set base_dir   [file normalize $::env(ECO_BASE_DIR)]
set patch_file [file normalize $::env(ECO_PATCH)]
require_file $base_dir/final.odb
require_file $patch_file

load_libraries modes_corners
read_db $base_dir/final.odb
set ::clock_tree_built 1
load_timing
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set rc_rules $platform_dir/rcx_patterns.rules

# ============================================================================
# Patch table
# ============================================================================

set gates     {}
set gate_kind [dict create]
set gate_pins [dict create]
set loads     {}
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line gate kind pin net
  if {$kind eq "load"} {
    lappend loads [list $gate $pin $net]
    continue
  }
  if {![dict exists $gate_kind $gate]} {
    lappend gates $gate
    dict set gate_kind $gate $kind
  }
  dict set gate_pins $gate $pin $net
}
close $handle
puts "eco2: [llength $gates] spare gates and [llength $loads] moved register pins in [file tail $patch_file]"

# Every base net that the table names must exist, with a driver.
# Bus bits of flattened names carry escaped brackets in the database.
proc base_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    puts stderr "ERROR: eco2: net $name of the patch table is not in the base"
    exit 1
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# Slack before the change
# ============================================================================

# Every base net that the change reads, drives or leaves is timed through
# at both corners on the base's extracted wires.
extract_parasitics -for_timing -ext_model_file $rc_rules

set touched_names {}
dict for {gate pins} $gate_pins {
  dict for {pin name} $pins {
    if {![string match new:* $name] && $name ni $touched_names} {
      lappend touched_names $name
    }
  }
}
foreach load $loads {
  lassign $load register pin name
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $register]] findITerm $pin]
  set old [[$iterm getNet] getName]
  if {$old ni $touched_names} {
    lappend touched_names $old
  }
}

proc path_slack {pins delay scene} {
  set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_touched {file names} {
  set handle [open $file w]
  puts $handle [format "%-34s %9s %9s %9s %9s" net "setup ss" "setup ff" "hold ff" "hold ss"]
  foreach name $names {
    set pins [get_pins -quiet -of_objects [get_nets $name]]
    if {[llength $pins] == 0} {
      puts $handle [format "%-34s %9s %9s %9s %9s" $name - - - -]
      continue
    }
    puts $handle [format "%-34s %9s %9s %9s %9s" $name [path_slack $pins max func_slow] [path_slack $pins max func_fast] \
      [path_slack $pins min func_fast] [path_slack $pins min func_slow]]
  }
  close $handle
}
report_touched $report_dir/eco2_slack_before.txt $touched_names
puts "eco2: slack of [llength $touched_names] touched nets before the change in eco2_slack_before.txt"

# ============================================================================
# Spare choice
# ============================================================================

# Master family of each spare kind in the table
set spare_family [dict create \
  or2 sky130_fd_sc_hd__or2_ nor2 sky130_fd_sc_hd__nor2_ nand2 sky130_fd_sc_hd__nand2_ \
  and2 sky130_fd_sc_hd__and2_ xor2 sky130_fd_sc_hd__xor2_ mux2 sky130_fd_sc_hd__mux2_ \
  inv sky130_fd_sc_hd__inv_ buf sky130_fd_sc_hd__buf_]

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  dict for {kind family} $spare_family {
    if {[string match $family* $master] && [regexp {^sky130_fd_sc_hd__[a-z0-9]+_[0-9]+$} $master]} {
      dict lappend free_spares $kind $inst
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin places of each base net that the table names
set net_points [dict create]
dict for {gate pins} $gate_pins {
  dict for {pin name} $pins {
    if {[string match new:* $name] || [dict exists $net_points $name]} {
      continue
    }
    set points {}
    foreach iterm [[base_net $name] getITerms] {
      lappend points [inst_center [$iterm getInst]]
    }
    dict set net_points $name $points
  }
}

# Wire a spare at (x, y) would add: to the nearest pin of each net it reads,
# to the pins of a net it takes over, and to the gates it shares a new net
# with once they are placed.
proc gate_cost {gate x y} {
  global gate_pins net_points chosen gate_kind
  set cost 0
  dict for {pin name} [dict get $gate_pins $gate] {
    set output [expr {$pin in {X Y}}]
    if {[string match new:* $name]} {
      dict for {other pins} $gate_pins {
        if {$other eq $gate || ![dict exists $chosen $other]} {
          continue
        }
        dict for {other_pin other_name} $pins {
          if {$other_name eq $name} {
            lassign [dict get $chosen $other location] ox oy
            incr cost [expr {abs($ox - $x) + abs($oy - $y)}]
          }
        }
      }
      continue
    }
    set nearest 1e30
    set total 0
    foreach point [dict get $net_points $name] {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      set nearest [expr {min($nearest, $distance)}]
      incr total $distance
    }
    set cost [expr {$cost + ($output ? $total : $nearest)}]
  }
  return $cost
}

proc choose_spare {gate} {
  global gate_kind free_spares chosen
  set kind [dict get $gate_kind $gate]
  set best NULL
  set best_cost 1e30
  foreach inst [dict get $free_spares $kind] {
    lassign [inst_center $inst] x y
    set cost [gate_cost $gate $x $y]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    puts stderr "ERROR: eco2: no free spare $kind for $gate"
    exit 1
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  dict set chosen $gate inst $best
  dict set chosen $gate location [inst_center $best]
}

# A first pass in table order, then each gate is chosen again with the
# others in place.
set chosen [dict create]
foreach gate $gates {
  choose_spare $gate
}
foreach gate $gates {
  set kind [dict get $gate_kind $gate]
  dict lappend free_spares $kind [dict get $chosen $gate inst]
  dict unset chosen $gate
  choose_spare $gate
}

# the spares taken and the group count, for the finish stage, which reads
# the layout from DEF
set property [odb::dbIntProperty_find $block spare_groups]
if {$property eq "NULL"} {
  puts stderr "ERROR: eco2: the base holds no spare group count"
  exit 1
}
set handle [open $layout_dir/eco2_spares.tsv w]
puts $handle "groups [$property getValue]"
foreach gate $gates {
  puts $handle "$gate [[dict get $chosen $gate inst] getName]"
}
close $handle

# The wire figure is the sum of the distances from the spare to the pins it
# joins, as the choice counts them.
set report [open $report_dir/eco2_spares.txt w]
puts $report [format "%-12s %-6s %-18s %-26s %16s %14s" gate kind spare master "x, y (um)" "wire (um)"]
foreach gate $gates {
  set inst [dict get $chosen $gate inst]
  lassign [dict get $chosen $gate location] x y
  puts $report [format "%-12s %-6s %-18s %-26s %16s %14.1f" $gate [dict get $gate_kind $gate] [$inst getName] \
    [[$inst getMaster] getName] [format "%.1f, %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    [expr {double([gate_cost $gate $x $y]) / $dbu}]]
}
close $report

# ============================================================================
# Rewiring
# ============================================================================

set touched_nets {}
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block eco_$name]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}
set new_nets [dict create]

proc table_net {name} {
  if {[string match new:* $name]} {
    return [new_net [string range $name 4 end]]
  }
  return [base_net $name]
}

set dead_gates {}
foreach gate $gates {
  set inst [dict get $chosen $gate inst]
  $inst setDoNotTouch 0
  dict for {pin name} [dict get $gate_pins $gate] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      puts stderr "ERROR: eco2: [$inst getName] has no pin $pin"
      exit 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    set net [table_net $name]
    $net setDoNotTouch 0
    if {[$iterm isOutputSignal] && ![string match new:* $name]} {
      # the spare takes the net over from its old driver
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend dead_gates "[[$driver getInst] getName] [[$driver getInst] getMaster] [$driver getMTerm]"
        $driver disconnect
      }
    }
    $iterm connect $net
    touch $net
  }
}

foreach load $loads {
  lassign $load register pin name
  set iterm [[$block findInst [string map {[ \\[ ] \\]} $register]] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [table_net $name]
  $iterm connect $net
  touch $net
}

# dead gates are left in place, outputs open
set handle [open $report_dir/eco2_dead.txt w]
foreach entry $dead_gates {
  lassign $entry name master mterm
  puts $handle [format "%-30s %-30s %s" $name [$master getName] [$mterm getName]]
}
close $handle
puts "eco2: [llength $dead_gates] gates of the base left without a load (eco2_dead.txt)"

# ============================================================================
# Touched nets
# ============================================================================

set handle [open $layout_dir/eco2_nets.txt w]
foreach net $touched_nets {
  puts $handle [$net getName]
}
close $handle
puts "eco2: [llength $touched_nets] nets touched, listed in eco2_nets.txt"

# The touched nets are routed again on met1 to met3 alone, so one with
# wiring on a frozen layer would change that layer. The stage stops then,
# and the table must take the signal from another net.
set frozen_layers {met4 met5}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set frozen_nets {}
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    switch [$shape getType] {
      0 {
        set layer [[$shape getVia] getTopLayer]
      }
      1 {
        set layer [[$shape getTechVia] getTopLayer]
      }
      default {
        set layer [$shape getTechLayer]
      }
    }
    if {[$layer getName] in $frozen_layers} {
      lappend frozen_nets [$net getName]
      break
    }
  }
}
if {[llength $frozen_nets] > 0} {
  puts stderr "ERROR: eco2: touched nets with met4 or met5 wiring in the base: [join $frozen_nets {, }]"
  exit 1
}

# The touched nets lose their wires here and are routed again from the DEF
# with every other net held.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_db  $layout_dir/eco2_edit.odb
write_def $layout_dir/eco2_edit.def
puts "saved $layout_dir/eco2_edit.odb and .def"
