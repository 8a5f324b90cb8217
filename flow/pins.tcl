# ============================================================================
# pins.tcl
# Port placement along the edges of the outline
# ============================================================================

# Sourced by floorplan.tcl after macros.tcl.

# The pins keep the edge, layer and order that they have in the table of
# release 1.1, written by scripts/pin_table.py from that release's abstract.
# The outline of release 3.0 is larger, so each run of adjacent pins keeps
# its pitch and its centre moves in proportion to the longer edge, snapped
# to a track of the pin's layer. Each rectangle keeps its size and its
# distance to the die edge.
# The supply pins are the grid's met5 straps.
set pin_table [file join $project_root flow pins_release_1_1.tsv]
set pin_run_gap 5.0
# tracks of the pin layers across their edges, as the platform makes them
set pin_tracks  {met2 {0.23 0.46} met3 {0.34 0.68}}
set table [open $pin_table]
set rows [split [read $table] "\n"]
close $table

set signal_rows {}
set old_width  0.0
set old_height 0.0
foreach row $rows {
  if {$row eq "" || [string index $row 0] eq "#" || [string match "pin\t*" $row]} {
    continue
  }
  lassign [split $row "\t"] name direction use layer x1 y1 x2 y2
  set old_width  [expr {max($old_width, $x2)}]
  set old_height [expr {max($old_height, $y2)}]
  if {$use eq "SIGNAL"} {
    lappend signal_rows [list $name $layer $x1 $y1 $x2 $y2]
  }
}

# ============================================================================
# Edges and runs
# ============================================================================

set die [$block getDieArea]
set new_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set new_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set edge_pins [dict create W {} E {} S {} N {}]
foreach entry $signal_rows {
  lassign $entry name layer x1 y1 x2 y2
  if {$x1 == 0.0} {
    set edge W
  } elseif {$x2 == $old_width} {
    set edge E
  } elseif {$y1 == 0.0} {
    set edge S
  } elseif {$y2 == $old_height} {
    set edge N
  } else {
    puts stderr "ERROR: $pin_table puts $name on no die edge"
    exit 1
  }
  if {$edge in {W E}} {
    set position [expr {($y1 + $y2) / 2.0}]
  } else {
    set position [expr {($x1 + $x2) / 2.0}]
  }
  dict lappend edge_pins $edge [list $position {*}$entry]
}

set tech [[ord::get_db] getTech]
set placed {}
foreach edge {W E S N} {
  if {$edge in {W E}} {
    set scale [expr {$new_height / $old_height}]
  } else {
    set scale [expr {$new_width / $old_width}]
  }
  set pins [lsort -real -index 0 [dict get $edge_pins $edge]]
  set runs {}
  set run {}
  foreach pin $pins {
    if {[llength $run] > 0 && [lindex $pin 0] - [lindex $run end 0] > $pin_run_gap} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }

  foreach run $runs {
    set first [lindex $run 0 0]
    set last  [lindex $run end 0]
    set layer [lindex $run 0 2]
    set routing_layer [$tech findLayer $layer]
    lassign [dict get $pin_tracks $layer] origin step
    set origin [expr {round($origin * $dbu)}]
    set step   [expr {round($step * $dbu)}]
    set centre [expr {round(($first + $last) / 2.0 * $scale * $dbu)}]
    set start  [expr {$centre - round(($last - $first) / 2.0 * $dbu)}]
    set start  [expr {$origin + round(double($start - $origin) / $step) * $step}]
    set shift  [expr {$start - round($first * $dbu)}]

    foreach pin $run {
      lassign $pin position name layer x1 y1 x2 y2
      set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      switch $edge {
        W { lset box 1 [expr {[lindex $box 1] + $shift}]; lset box 3 [expr {[lindex $box 3] + $shift}] }
        E {
          set offset [expr {round(($new_width - $old_width) * $dbu)}]
          set box [list [expr {[lindex $box 0] + $offset}] [expr {[lindex $box 1] + $shift}] \
                        [expr {[lindex $box 2] + $offset}] [expr {[lindex $box 3] + $shift}]]
        }
        S { lset box 0 [expr {[lindex $box 0] + $shift}]; lset box 2 [expr {[lindex $box 2] + $shift}] }
        N {
          set offset [expr {round(($new_height - $old_height) * $dbu)}]
          set box [list [expr {[lindex $box 0] + $shift}] [expr {[lindex $box 1] + $offset}] \
                        [expr {[lindex $box 2] + $shift}] [expr {[lindex $box 3] + $offset}]]
        }
      }

      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        puts stderr "ERROR: $pin_table names $name, which is no port of the block"
        exit 1
      }
      if {[lsearch -exact $placed $name] >= 0} {
        puts stderr "ERROR: $pin_table gives $name more than one rectangle"
        exit 1
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $routing_layer {*}$box
      $bpin setPlacementStatus PLACED
      lappend placed $name
    }
    puts [format "pins %s: %-16s to %-16s %3d pins, %9.3f to %9.3f um" $edge [lindex $run 0 1] \
      [lindex $run end 1] [llength $run] [expr {($first * $dbu + $shift) / $dbu}] \
      [expr {($last * $dbu + $shift) / $dbu}]]
  }
}

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    puts stderr "ERROR: port [$bterm getName] is not in $pin_table"
    exit 1
  }
}
puts "pins: [llength $placed] placed from the order of $pin_table"
