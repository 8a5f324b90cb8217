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
# Clock network queries
# ============================================================================

proc is_clock_buffer {inst} {
  return [regexp {__clkbuf_} [[$inst getMaster] getName]]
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

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm $::sram_gate_output_pin] ne "NULL"}]
}

# Leaf nets of the tree that starts at a net: nets driven by a tree buffer
# that reach a register clock pin directly. Gated branches are not entered,
# and a net that feeds clock gates alone is no leaf, because the tree clocks
# gates ahead of the registers behind them.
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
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
# or an empty list where the tree ends sooner or turns through an inverter.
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

# ============================================================================
# SRAM clock gates
# ============================================================================

# Each macro clock pin is driven by a clock gate of its own. Left on the clock
# net, a gate would be clocked at the leaf latency and its macro pin a gate
# and a long wire later than the registers that drive the macro's address,
# data and select. The gates are taken off the clock net here and joined to
# the register tree once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pin_names {
    set macro_pin [$inst findITerm $pin]
    set gated_net [$macro_pin getNet]
    if {$gated_net eq "NULL"} {
      puts stderr "ERROR: [$inst getName]/$pin has no clock net"
      exit 1
    }
    set gate [net_driver_inst $gated_net]
    if {$gate eq "" || [$gate findITerm $sram_gate_output_pin] eq "NULL"
        || [[$gate findITerm $sram_gate_output_pin] getNet] ne $gated_net} {
      puts stderr "ERROR: [$inst getName]/$pin is not driven by a clock gate"
      exit 1
    }
    if {[net_load_count $gated_net] != 1} {
      puts stderr "ERROR: the gate [$gate getName] drives more than [$inst getName]/$pin"
      exit 1
    }
    set gate_clock [$gate findITerm $sram_gate_clock_pin]
    set root [$gate_clock getNet]
    if {$root eq "NULL"} {
      puts stderr "ERROR: the gate [$gate getName] has no clock net"
      exit 1
    }
    lappend sram_gates [list $gate $macro_pin $root]
    $gate_clock disconnect
  }
}
puts "sram clock gates: [llength $sram_gates] taken off their clock nets"

# ============================================================================
# Clock trees
# ============================================================================

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# ============================================================================
# SRAM clock gates on the register tree
# ============================================================================

# Each gate is clocked from a net of the register tree above the leaf nearest
# its macro pin, and placed at that net's driver. The gate drives only a clock
# buffer beside it, which keeps its output edge sharp, and further buffers take
# the clock across to the macro pin, so the whole chain stops with the macro
# clock. The gate and its buffers replace as many tree levels as they have
# cells, so the macro pin sees about the latency of the nearest leaf, and no
# buffer drives more than $sram_clock_spacing um of wire. The chain starts at
# the lowest level from which that spacing is met. Where no level within
# $sram_clock_levels meets it, the chain gets the buffers that the spacing
# needs, and its macro pin comes later than the leaf.
set dbu [$block getDefUnits]
set spacing [expr {$sram_clock_spacing * $dbu}]
set leaves_of [dict create]
set sram_buffer_count 0
foreach entry $sram_gates {
  lassign $entry gate macro_pin root
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [tree_leaf_nets $root]
  }
  set leaves [dict get $leaves_of [$root getName]]
  if {[llength $leaves] == 0} {
    puts stderr "ERROR: the tree of [$root getName] has no leaf net"
    exit 1
  }
  lassign [$macro_pin getAvgXY] found x y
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
  for {set levels 2} {$levels <= $sram_clock_levels} {incr levels} {
    set ancestor [tree_ancestor $best $levels]
    if {$ancestor eq ""} {
      break
    }
    lassign $ancestor net location
    lassign $location start_x start_y
    set length [expr {abs($start_x - $x) + abs($start_y - $y)}]
    set source [list $net $start_x $start_y $levels]
    if {$length <= ($levels - 1) * $spacing} {
      break
    }
  }
  if {$source eq ""} {
    puts stderr "ERROR: no tree net above [$best getName] for [[$macro_pin getInst] getName]"
    exit 1
  }
  lassign $source net start_x start_y levels
  set length [expr {abs($start_x - $x) + abs($start_y - $y)}]
  set buffers [expr {max($levels - 1, int(ceil(double($length) / $spacing)))}]
  [$gate findITerm $sram_gate_clock_pin] connect $net
  place_inst -name [$gate getName] -location [list [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}]]

  # buffers from the macro pin back toward the gate, each driving the one before
  set pin  [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
  set name [string map {/ _} $pin]
  set load [get_pins $pin]
  for {set step $buffers} {$step >= 1} {incr step -1} {
    set share [expr {double($step - 1) / $buffers}]
    set location [list [expr {($start_x + ($x - $start_x) * $share) / $dbu}] \
                       [expr {($start_y + ($y - $start_y) * $share) / $dbu}]]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load -location $location \
      -buffer_name clkbuf_sram_${name}_$step -net_name clknet_sram_${name}_$step]
    set load [get_pins [get_full_name $buffer]/A]
    incr sram_buffer_count
  }
  puts [format "sram clock %s: gate %s and %d buffers from %s, %d levels up, %.1f um" $pin [$gate getName] \
    $buffers [$net getName] $levels [expr {double($length) / $dbu}]]
}
detailed_placement
puts "sram clock gates: $sram_buffer_count buffers between the gates and the macro pins"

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
