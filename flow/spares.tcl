# ============================================================================
# spares.tcl
# Spare-cell groups on a grid over the placeable core
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set row_height [expr {$row_height_nm * $dbu / 1000}]
set site_width [expr {$site_width_nm * $dbu / 1000}]

# ============================================================================
# Group footprint
# ============================================================================

# The cells of a group stand in rows of about spare_row_width, the tie cell
# first with a free site on each side for its padding. Offsets are from the
# group's lower left corner.
set row_limit [expr {round($spare_row_width * $dbu)}]
set members [concat [list tie $spare_tie_master] $spare_cells]
set offsets {}
set row 0
set cursor 0
set group_width 0
foreach {kind master_name} $members {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts stderr "ERROR: no LEF master $master_name for the spare $kind"
    exit 1
  }
  set width [$master getWidth]
  set pad [expr {$master_name eq $spare_tie_master ? $site_width : 0}]
  if {$cursor > 0 && $cursor + $pad + $width + $pad > $row_limit} {
    incr row
    set cursor 0
  }
  lappend offsets $kind $master [expr {$cursor + $pad}] [expr {$row * $row_height}]
  set cursor [expr {$cursor + $pad + $width + $pad}]
  set group_width [expr {max($group_width, $cursor)}]
}
set group_height [expr {($row + 1) * $row_height}]
set half_width  [expr {$group_width / 2}]
set half_height [expr {$group_height / 2}]

# ============================================================================
# Free places
# ============================================================================

# Obstacles are grown by half a group, so that a group centre is free where
# it lies inside no obstacle and inside the shrunk core.
proc grown_box {box dx dy} {
  return [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
               [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

set keep_outs {}
set macro_boxes {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [grown_box [$blockage getBBox] $half_width $half_height]
}
set clearance [expr {round($spare_macro_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [grown_box $box $half_width $half_height]
    lappend macro_boxes [grown_box $box [expr {$half_width + $clearance}] [expr {$half_height + $clearance}]]
  }
}
set bounds [list [expr {[$core xMin] + $half_width}] [expr {[$core yMin] + $half_height}] \
                 [expr {[$core xMax] - $half_width}] [expr {[$core yMax] - $half_height}]]

# The nearest point of the free region lies on the point itself, on an edge
# of an obstacle or the bounds at the point's x or y, or on a corner, so
# only those coordinates are tried. Returns {x y distance} or nothing when
# none is within the limit.
proc nearest_free {x y obstacles limit} {
  global bounds
  lassign $bounds left bottom right top
  set xs [list $x $left $right]
  set ys [list $y $bottom $top]
  foreach box $obstacles {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set best {}
  foreach cx [lsort -unique -integer $xs] {
    if {$cx < $left || $cx > $right || abs($cx - $x) > $limit} {
      continue
    }
    foreach cy [lsort -unique -integer $ys] {
      if {$cy < $bottom || $cy > $top} {
        continue
      }
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance > $limit || ($best ne "" && $distance >= [lindex $best 2])} {
        continue
      }
      set blocked 0
      foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x0 < $cx && $cx < $x1 && $y0 < $cy && $cy < $y1} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        set best [list $cx $cy $distance]
      }
    }
  }
  return $best
}

# ============================================================================
# Grid
# ============================================================================

set core_width_dbu  [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width_dbu / ($spare_pitch * $dbu)))}]
set lines   [expr {max(1, round($core_height_dbu / ($spare_pitch * $dbu)))}]
set pitch_x [expr {double($core_width_dbu) / $columns}]
set pitch_y [expr {double($core_height_dbu) / $lines}]
set half_pitch [expr {min($pitch_x, $pitch_y) / 2}]

set centres {}
set moved 0
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
    set place [nearest_free $x $y $keep_outs $half_pitch]
    if {$place eq ""} {
      incr dropped
      continue
    }
    lassign $place x y distance
    # a moved point that lands beside another group adds nothing
    set near 0
    if {$distance > 0} {
      foreach centre $centres {
        if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $half_pitch} {
          set near 1
          break
        }
      }
      if {$near} {
        incr dropped
        continue
      }
      incr moved
    }
    lappend centres [list $x $y grid]
  }
}
puts [format "spare grid: %d x %d points at %.1f x %.1f um, %d kept, %d moved off keep-outs, %d dropped" \
  $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $centres] $moved $dropped]

# ============================================================================
# Registers out of reach
# ============================================================================

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {__(s?e?df|dl[xr])[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
if {[llength $registers] == 0} {
  puts stderr "ERROR: no register to place spares for"
  exit 1
}

set reach [expr {$spare_reach * $dbu}]
set nearest_distance {}
foreach register $registers {
  lassign $register rx ry
  set shortest 1e30
  foreach centre $centres {
    set shortest [expr {min($shortest, hypot([lindex $centre 0] - $rx, [lindex $centre 1] - $ry))}]
  }
  lappend nearest_distance $shortest
}

# The farthest register gets a group at the nearest free place within
# reach, or else, where it stands in a channel, beside it clear of the macro.
set added 0
while {1} {
  set farthest [tcl::mathfunc::max {*}$nearest_distance]
  if {$farthest <= $reach} {
    break
  }
  set index [lsearch -exact -real $nearest_distance $farthest]
  lassign [lindex $registers $index] rx ry inst
  set place [nearest_free $rx $ry $keep_outs $reach]
  set kind keep-out-free
  if {$place eq ""} {
    set place [nearest_free $rx $ry $macro_boxes $reach]
    set kind channel
  }
  if {$place eq ""} {
    puts stderr [format "ERROR: no place for a spare group within reach of %s at (%.1f, %.1f) um, %.1f um from the nearest group" \
      [$inst getName] [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] [expr {$farthest / $dbu}]]
    exit 1
  }
  lassign $place x y
  lappend centres [list $x $y $kind]
  incr added
  puts [format "spare group added at (%.1f, %.1f) um, %s, for %s %.1f um from the grid" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind [$inst getName] [expr {$farthest / $dbu}]]
  set updated {}
  foreach register $registers shortest $nearest_distance {
    lassign $register rx ry
    lappend updated [expr {min($shortest, hypot($x - $rx, $y - $ry))}]
  }
  set nearest_distance $updated
}

# ============================================================================
# Spare cells
# ============================================================================

# Every spare input is tied to its group's tie cell, and the tie nets and
# the logic are dont_touch so that no repair takes them. The flip-flops stay
# free, because the tree builder stops on a dont_touch register.
set group 0
set spare_area 0
foreach centre $centres {
  lassign $centre x y
  set left   [expr {$x - $half_width}]
  set bottom [expr {[$core yMin] + round(double($y - $half_height - [$core yMin]) / $row_height) * $row_height}]
  set low  [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  foreach {kind master dx dy} $offsets {
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    if {$kind eq "tie"} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || $pin in $spare_open_pins} {
        continue
      }
      $iterm connect [expr {$pin in $spare_high_pins ? $high : $low}]
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    set inst_bottom [expr {$bottom + $dy}]
    $inst setOrient [expr {(($inst_bottom - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {$left + $dx}] $inst_bottom
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr group
}
global_connect
odb::dbIntProperty_create $block spare_groups $group
puts [format "spare cells: %d groups (%d added for reach), %d cells of %.1f um2 each group" \
  $group $added [expr {$group * [llength $offsets] / 4}] [expr {$spare_area / $group / $dbu / $dbu}]]
