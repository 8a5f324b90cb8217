# ============================================================================
# checks.tcl
# Constraint, macro and supply checks of the placed block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set check_stage [setting_from_env CHECK_STAGE 5_place]
load_stage $check_stage
load_timing

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failed 0

proc result {name passed detail} {
  global failed
  if {$passed} {
    puts [format "PASS  %-20s %s" $name $detail]
  } else {
    puts [format "FAIL  %-20s %s" $name $detail]
    incr failed
  }
}

proc first_of {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  return [join $shown ", "]
}

# ============================================================================
# Constraints
# ============================================================================

# check_setup only warns, so its report is read back and any line fails.
set setup_report $report_dir/check_setup_$check_stage.txt
file delete $setup_report
check_setup -verbose > $setup_report
if {![file exists $setup_report]} {
  result constraints 0 "check_setup wrote no report"
} else {
  # A spare flip-flop has its clock tied low by its group's tie cell, so it
  # is unclocked on purpose. Exactly those pins are taken off the report.
  set handle [open $setup_report]
  set lines {}
  set spare_clocks 0
  set header ""
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string match "Warning:*" $line]} {
      set header $line
      lappend lines $line
      continue
    }
    if {[string match "*unclocked register/latch pin*" $header]
        && [regexp {^spare_([0-9]+)_flop/CLK$} $line -> group]} {
      set iterm [[$block findInst spare_${group}_flop] findITerm CLK]
      set net [$iterm getNet]
      set tie [$block findInst spare_${group}_tie]
      if {$net ne "NULL" && $tie ne "NULL" && [$net getName] eq "spare_${group}_low"
          && [[$tie findITerm LO] getNet] eq $net} {
        incr spare_clocks
        continue
      }
    }
    lappend lines $line
  }
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unclocked register/latch pin} $line -> count] && $count == $spare_clocks} {
      continue
    }
    lappend kept $line
  }
  if {[llength $kept] == 0} {
    result constraints 1 "every endpoint and port constrained, no loop or unclocked register ([llength [all_clocks]] clocks, $spare_clocks spare flip-flops tied off)"
  } else {
    result constraints 0 [first_of $kept]
  }
}

# ============================================================================
# Placement and macros
# ============================================================================

if {[catch {check_placement -verbose -report_file_name $report_dir/check_placement_$check_stage.txt} message]} {
  result placement 0 "check_placement: $message (see $report_dir/check_placement_$check_stage.txt)"
} else {
  result placement 1 "every cell legal, macros included"
}

# check_placement takes a macro off the grid or turned upright as legal, so
# each macro is also held to the grid, the core and the row orientations.
set tech_grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$tech_grid > 0 && ($x % $tech_grid != 0 || $y % $tech_grid != 0)} {
    lappend faults "$name at ($x, $y) is off the [expr {double($tech_grid) / $dbu}] um grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  result macros 0 "no macro found"
} elseif {[llength $faults] > 0} {
  result macros 0 [first_of $faults]
} else {
  result macros 1 "[llength $macros] macros fixed, on the grid, inside the core, no overlap"
}

# ============================================================================
# Supplies
# ============================================================================

# The grid check reads shapes alone, so a supply pin left off its net is
# found here, cell by cell.
set faults {}
set pin_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pin_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
if {$pin_count == 0} {
  result supplies 0 "no supply pin found"
} elseif {[llength $faults] > 0} {
  result supplies 0 "[llength $faults] of $pin_count supply pins: [first_of $faults]"
} else {
  result supplies 1 "$pin_count supply pins on their nets"
}

foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result grid 0 "no net $net_name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    result grid 0 "$net_name has no block pin"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    result grid 0 "$net_name: check_power_grid: $message"
  } else {
    result grid 1 "$net_name: every shape joined, [llength [$net getBTerms]] block pins"
  }
}

puts "flow checks: $check_stage, $failed failed"
if {$failed > 0} {
  exit 1
}
