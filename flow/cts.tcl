# ============================================================================
# cts.tcl
# Clock trees, timing and hold repair of the dcf block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place modes_corners
load_timing
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers that drive their address and data. Their clock
# pins are taken off the clock net here and joined to the register tree once
# it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts stderr "ERROR: [$inst getName]/$pin has no clock net"
      exit 1
    }
    lappend sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "sram clock pins: [llength $sram_clock_pins] taken off their nets"

# ============================================================================
# Clock trees
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

proc is_clock_buffer {inst} {
  return [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf nets of the tree that starts at a net: nets driven by a tree buffer
# that reach a register clock pin directly. Gated branches are not entered.
proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [pin_net $inst OUTPUT]
        if {$output ne ""} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Net some levels up the tree from a leaf net, and the location of its driver,
# or an empty list where the tree ends sooner.
proc tree_ancestor {leaf levels} {
  set net $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return {}
    }
    set net [pin_net $driver INPUT]
  }
  set driver [net_driver_inst $net]
  if {$driver eq ""} {
    return {}
  }
  return [list $net [$driver getLocation]]
}

# Each SRAM clock pin gets a chain of clock buffers from a net of the register
# tree near it. The chain replaces as many levels of the tree as it has
# buffers, so the pin sees about the latency of the nearest leaf, and its
# buffers stand at most $sram_clock_spacing um apart, so that no tree net
# drives the wire across the channel. The chain starts at the lowest level
# from which that spacing is met.
set dbu [$block getDefUnits]
set spacing [expr {$sram_clock_spacing * $dbu}]
set leaves_of [dict create]
set sram_buffer_count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [tree_leaf_nets $root]
  }
  set leaves [dict get $leaves_of [$root getName]]
  if {[llength $leaves] == 0} {
    puts stderr "ERROR: the tree of [$root getName] has no leaf net"
    exit 1
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[net_driver_inst $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set source {}
  for {set levels 1} {$levels <= $sram_clock_levels} {incr levels} {
    set ancestor [tree_ancestor $best $levels]
    if {$ancestor eq ""} {
      break
    }
    lassign $ancestor net location
    lassign $location start_x start_y
    set length [expr {abs($start_x - $x) + abs($start_y - $y)}]
    set source [list $net $start_x $start_y $levels]
    if {$length <= $levels * $spacing} {
      break
    }
  }
  if {$source eq ""} {
    puts stderr "ERROR: no tree net above [$best getName] for [[$iterm getInst] getName]"
    exit 1
  }
  lassign $source net start_x start_y levels
  $iterm connect $net

  # buffers from the pin back toward the source, each driving the one before
  set pin  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set name [string map {/ _} $pin]
  set load [get_pins $pin]
  for {set step $levels} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / $levels}]
    set location [list [expr {($start_x + ($x - $start_x) * $share) / $dbu}] \
                       [expr {($start_y + ($y - $start_y) * $share) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location $location \
      -buffer_name clkbuf_sram_${name}_$step -net_name clknet_sram_${name}_$step]
    set load [get_pins [get_full_name $buffer]/A]
    incr sram_buffer_count
  }
  puts [format "sram clock %s: %d buffers from %s, %.1f um" $pin $levels [$net getName] \
    [expr {double(abs($start_x - $x) + abs($start_y - $y)) / $dbu}]]
}
detailed_placement
puts "sram clock pins: $sram_buffer_count buffers on the register tree"

# ============================================================================
# Port budgets on the built tree
# ============================================================================

# The mode file measures the port delays from the mean register latency once
# the tree exists, so it is read again.
set ::clock_tree_built 1
load_timing
estimate_parasitics -placement

report_clock_skew -scene func_slow > $report_dir/cts_skew.txt
report_clock_skew -scene func_fast >> $report_dir/cts_skew.txt
report_checks -path_delay min -group_path_count 5 -scene shift_slow -digits 3 > $report_dir/cts_hold_before.txt

# ============================================================================
# Timing and hold repair
# ============================================================================

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing cts

save_stage 6_cts
