# ============================================================================
# clock_report.tcl
# Latency of the clock trees by unit and gate
# ============================================================================

proc clock_tree_cell {inst} {
  return [regexp {__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
  return [expr {[$inst findITerm $::sram_gate_output_pin] ne "NULL"}]
}

# Register clock pins reached from each clock port, each with the nearest
# clock gate above it, or "free" where no gate stands between the pin and the
# port. Returns a list of {clock gate pin_name}.
proc clock_tree_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      continue
    }
    set pending [list [list [$port getNet] free]]
    set seen [dict create]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net owner
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[clock_gate_cell $inst]} {
          set output [[$inst findITerm $::sram_gate_output_pin] getNet]
          if {$output ne "NULL"} {
            lappend pending [list $output [$inst getName]]
          }
        } elseif {[$master isSequential]} {
          lappend sinks [list $clock_name $owner [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[clock_tree_cell $inst]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] $owner]
            }
          }
        }
      }
    }
  }
  return $sinks
}

proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] < 2} {
    return top
  }
  return [lindex $parts 0]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latency at each register clock pin: late arrival at the slow corner and
# early arrival at the fast one, derates included. Each gated tree is listed
# with the mean, least and greatest latency of its registers, and each unit
# with the spread of the means of its gated trees (and of all its trees, the
# free one included). The mean register latency of each clock comes last.
proc report_clock_trees {file} {
  set late  [dict create]
  set early [dict create]
  set clock_late  [dict create]
  set clock_early [dict create]
  foreach sink [clock_tree_sinks] {
    lassign $sink clock owner pin_name
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq "" || abs($slow) > 1e6 || abs($fast) > 1e6} {
      continue
    }
    set key [list [unit_of $pin_name] $clock $owner]
    dict lappend late  $key $slow
    dict lappend early $key $fast
    dict lappend clock_late  $clock $slow
    dict lappend clock_early $clock $fast
  }

  set handle [open $file w]
  puts $handle "register clock latency in ns: late at ss, early at ff, derates included"
  puts $handle ""
  puts $handle [format "%-14s %-10s %-34s %6s %7s %7s %7s %7s %7s" \
    unit clock tree registers "ss mean" "ss min" "ss max" "ff mean" "ff min"]
  set units [lsort -unique [lmap key [dict keys $late] {lindex $key 0}]]
  set summary {}
  foreach unit $units {
    set gated_slow {}
    set gated_fast {}
    set all_slow {}
    set all_fast {}
    set unit_slow {}
    foreach key [lsort [dict keys $late]] {
      lassign $key key_unit clock owner
      if {$key_unit ne $unit} {
        continue
      }
      set slow_values [dict get $late $key]
      set fast_values [dict get $early $key]
      set slow_mean [mean $slow_values]
      set fast_mean [mean $fast_values]
      puts $handle [format "%-14s %-10s %-34s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $unit $clock \
        [regsub "^$unit/" $owner {}] [llength $slow_values] $slow_mean \
        [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::max {*}$slow_values] \
        $fast_mean [tcl::mathfunc::min {*}$fast_values]]
      if {$clock ne "clk_core"} {
        continue
      }
      if {$owner ne "free"} {
        lappend gated_slow $slow_mean
        lappend gated_fast $fast_mean
      }
      lappend all_slow $slow_mean
      lappend all_fast $fast_mean
      lappend unit_slow {*}$slow_values
    }
    if {[llength $all_slow] == 0} {
      continue
    }
    set spread_gated_slow [expr {[llength $gated_slow] > 1 ? [tcl::mathfunc::max {*}$gated_slow] - [tcl::mathfunc::min {*}$gated_slow] : 0.0}]
    set spread_gated_fast [expr {[llength $gated_fast] > 1 ? [tcl::mathfunc::max {*}$gated_fast] - [tcl::mathfunc::min {*}$gated_fast] : 0.0}]
    set spread_all_slow [expr {[tcl::mathfunc::max {*}$all_slow] - [tcl::mathfunc::min {*}$all_slow]}]
    set spread_registers [expr {[tcl::mathfunc::max {*}$unit_slow] - [tcl::mathfunc::min {*}$unit_slow]}]
    lappend summary [format "%-14s %6d %10.3f %10.3f %10.3f %10.3f" $unit [llength $gated_slow] \
      $spread_gated_slow $spread_gated_fast $spread_all_slow $spread_registers]
  }

  puts $handle ""
  puts $handle "spread of the tree means in each unit, clk_core, ns"
  puts $handle ""
  puts $handle [format "%-14s %6s %10s %10s %10s %10s" unit gates "gated ss" "gated ff" "all ss" "regs ss"]
  foreach line $summary {
    puts $handle $line
  }

  puts $handle ""
  puts $handle "mean register latency of each clock, ns"
  puts $handle ""
  puts $handle [format "%-10s %9s %8s %8s" clock registers ss ff]
  foreach clock [lsort [dict keys $clock_late]] {
    puts $handle [format "%-10s %9d %8.3f %8.3f" $clock [llength [dict get $clock_late $clock]] \
      [mean [dict get $clock_late $clock]] [mean [dict get $clock_early $clock]]]
  }
  if {[dict exists $clock_late clk_core] && [dict exists $clock_late clk_sample]} {
    puts $handle [format "%-10s %9s %8.3f %8.3f" "core-sample" "" \
      [expr {[mean [dict get $clock_late clk_core]] - [mean [dict get $clock_late clk_sample]]}] \
      [expr {[mean [dict get $clock_early clk_core]] - [mean [dict get $clock_early clk_sample]]}]]
  }
  close $handle
  puts "clock trees: reported in $file"
}

# Register clock pins of one clock, for repeated latency queries
proc clock_register_pins {clock} {
  set pins {}
  foreach sink [clock_tree_sinks] {
    lassign $sink sink_clock owner pin_name
    if {$sink_clock eq $clock} {
      lappend pins [get_pins $pin_name]
    }
  }
  return $pins
}

# Mean late latency at the slow corner over a list of register clock pins
proc mean_late_latency {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# ============================================================================
# Reset release trees
# ============================================================================

# The release of each reset synchronizer runs through the test_mode bypass
# and a buffer tree to every reset pin of its domain. Each tree is listed with
# its cells, depth and reset pins, and with its worst recovery and removal
# slack in each scene given (the current scene where none is).
proc report_release_trees {file {scenes {}}} {
  set block [ord::get_db_block]
  set handle [open $file w]
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_rst_[a-z]+/second_stage} [$inst getName]]} {
      lappend synchronizers [$inst getName]
    }
  }
  foreach sync [lsort $synchronizers] {
    set inst [$block findInst $sync]
    set pending [list [list [[$inst findITerm Q] getNet] 0]]
    set seen [dict create]
    set cells 0
    set depth 0
    set sinks 0
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net level
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin in {RESET_B SET_B}} {
          incr sinks
          set depth [expr {max($depth, $level)}]
        } elseif {[regexp {__(buf|bufbuf|inv|clkbuf|clkinv|mux2|mux2i)_} [[$load getMaster] getName]]} {
          incr cells
          foreach output [$load getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$level + 1}]]
            }
          }
        }
      }
    }
    puts $handle [format "%-32s %5d cells, depth %2d, %5d reset pins" $sync $cells $depth $sinks]
    set from [get_pins $sync/CLK]
    foreach scene [expr {[llength $scenes] ? $scenes : {{}}}] {
      set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
      foreach {delay check} {max recovery min removal} {
        set ends [find_timing_paths -from $from -path_delay $delay -path_group asynchronous {*}$options]
        set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
        set to [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : ""}]
        puts $handle [format "  %-10s %-9s %8s ns  %s" [expr {$scene eq "" ? "current" : $scene}] $check $slack $to]
      }
    }
  }
  close $handle
  puts "reset release trees: reported in $file"
}
