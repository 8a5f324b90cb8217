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

# Height of each net of the tree that starts at a net: the number of tree
# buffers between the net and the register clock pins below it, 0 for a leaf
# net. Gated branches are not entered, and a net that feeds clock gates alone
# is no leaf, because the tree clocks gates ahead of the registers behind
# them. Nets that reach no register are left out.
proc tree_heights {root} {
  set order {}
  set children [dict create]
  set leaf [dict create]
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend order $net
    dict set children [$net getId] {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [pin_net $inst OUTPUT]
        if {$output ne ""} {
          dict lappend children [$net getId] $output
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && ![is_clock_gate $inst]} {
        dict set leaf [$net getId] 1
      }
    }
  }

  set heights [dict create]
  foreach net [lreverse $order] {
    set id [$net getId]
    if {[dict exists $leaf $id]} {
      dict set heights $id [list $net 0]
      continue
    }
    set lowest ""
    foreach child [dict get $children $id] {
      if {[dict exists $heights [$child getId]]} {
        set height [lindex [dict get $heights [$child getId]] 1]
        if {$lowest eq "" || $height < $lowest} {
          set lowest $height
        }
      }
    }
    if {$lowest ne ""} {
      dict set heights $id [list $net [expr {$lowest + 1}]]
    }
  }
  dict unset heights [$root getId]
  return [dict values $heights]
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
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tool_options

# The spare flip-flops were left free for the tree builder, which stops on a
# dont_touch register. Timing repair sizes every cell, so they are kept from
# here on like the rest of their groups.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flip-flops kept: $spare_flops"

# ============================================================================
# SRAM clock gates on the register tree
# ============================================================================

# Each gate is clocked from a net of the register tree some levels above
# the registers, the net of that height nearest its macro pin, and placed at
# that net's driver. The gate drives only a clock buffer beside it, which
# keeps its output edge sharp, and further buffers take the clock across to
# the macro pin, so the whole chain stops with the macro clock. The gate and
# its buffers replace as many tree levels as they have cells, so the macro
# pin sees about the latency of the registers, and no buffer drives more
# than $sram_clock_spacing um of wire. The chain starts at the lowest height
# from which that spacing is met. Where no height within $sram_clock_levels
# meets it, the chain gets the buffers that the spacing needs, and its macro
# pin comes later than the registers. It then starts at the nearest net
# from which the macro pin comes at most $sram_clock_late_stages buffers
# later, because nets higher up lie toward the root and a chain from there
# crosses the die. Hold repair covers the later macro pin. Any net of a
# height serves, not only those above the nearest leaf.
set dbu [$block getDefUnits]
set spacing [expr {$sram_clock_spacing * $dbu}]
set heights_of [dict create]
set sram_buffer_count 0
set longest_chain 0
foreach entry $sram_gates {
  lassign $entry gate macro_pin root
  if {![dict exists $heights_of [$root getName]]} {
    dict set heights_of [$root getName] [tree_heights $root]
  }
  set tree_nets [dict get $heights_of [$root getName]]
  if {[llength $tree_nets] == 0} {
    puts stderr "ERROR: the tree of [$root getName] reaches no register"
    exit 1
  }
  lassign [$macro_pin getAvgXY] found x y

  set source {}
  set candidates {}
  for {set levels 2} {$levels <= $sram_clock_levels} {incr levels} {
    set nearest {}
    foreach entry_net $tree_nets {
      lassign $entry_net net height
      if {$height != $levels} {
        continue
      }
      lassign [[net_driver_inst $net] getLocation] start_x start_y
      set length [expr {abs($start_x - $x) + abs($start_y - $y)}]
      if {$nearest eq "" || $length < [lindex $nearest 3]} {
        set nearest [list $net $start_x $start_y $length]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest net start_x start_y length
    set extra [expr {max(0, int(ceil(double($length) / $spacing)) - ($levels - 1))}]
    lappend candidates [list $extra $length $net $start_x $start_y $levels]
    if {$extra == 0} {
      break
    }
  }
  set allowed {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] <= $sram_clock_late_stages} {
      lappend allowed $candidate
    }
  }
  if {[llength $candidates] > 0} {
    if {[lindex $candidates end 0] == 0} {
      set chosen [lindex $candidates end]
    } elseif {[llength $allowed] > 0} {
      set chosen [lindex [lsort -integer -index 1 $allowed] 0]
    } else {
      set chosen [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0]
    }
    set source [lrange $chosen 2 end]
  }
  if {$source eq ""} {
    puts stderr "ERROR: no tree net of height 2 to $sram_clock_levels for [[$macro_pin getInst] getName]"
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
  set longest_chain [expr {max($longest_chain, $length)}]
  puts [format "sram clock %s: gate %s and %d buffers from %s, %d levels up, %.1f um" $pin [$gate getName] \
    $buffers [$net getName] $levels [expr {double($length) / $dbu}]]
}
detailed_placement
puts "sram clock gates: $sram_buffer_count buffers between the gates and the macro pins"
puts [format "sram clock gates: longest chain %.1f um" [expr {double($longest_chain) / $dbu}]]

# ============================================================================
# Sample clock insertion
# ============================================================================

# In shift both clocks are one synchronous pair, so every path between them
# has a hold check there. The core tree, with its gates and its reach across
# the die, comes out about 3 ns later than the sample tree at ss, and hold
# repair then strung long chains of buffers on the sample-to-core paths (the
# FIFO words into the core registers), which share their last stages with
# core paths that are short of setup. Clock buffers at the root of the
# sample tree bring its mean register latency up to that of the core tree.
# The balance is struck on the placement estimate, on which the core tree
# reads about 0.5 ns longer than once it is routed, so the sample tree ends
# later, which favours the many sample-to-core paths.
set core_pins   [clock_register_pins clk_core]
set sample_pins [clock_register_pins clk_sample]
set sample_port_net [[$block findBTerm clk_sample] getNet]
estimate_parasitics -placement
set core_latency   [mean_late_latency $core_pins]
set sample_latency [mean_late_latency $sample_pins]
puts [format "sample clock insertion: core %.3f ns, sample %.3f ns at ss before" $core_latency $sample_latency]
set delay_buffers {}
set step_delay 0.0
while {$core_latency - $sample_latency > $step_delay / 2 && [llength $delay_buffers] < $sample_delay_limit} {
  set root [lindex [$sample_port_net getITerms] 0]
  lassign [[$root getInst] getLocation] root_x root_y
  set buffer [insert_buffer -buffer_cell $sample_delay_buffer -net [get_nets [$sample_port_net getName]] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clkbuf_sample_delay_[llength $delay_buffers] -net_name clknet_sample_delay_[llength $delay_buffers]]
  lappend delay_buffers $buffer
  estimate_parasitics -placement
  set latency [mean_late_latency $sample_pins]
  set step_delay [expr {$latency - $sample_latency}]
  set sample_latency $latency
}
set_dont_touch $delay_buffers
detailed_placement
estimate_parasitics -placement
puts [format "sample clock insertion: %d buffers, core %.3f ns, sample %.3f ns at ss after" \
  [llength $delay_buffers] [mean_late_latency $core_pins] [mean_late_latency $sample_pins]]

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
