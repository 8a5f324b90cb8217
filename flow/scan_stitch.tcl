# ============================================================================
# scan_stitch.tcl
# First placement and scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $project_root/flow/scan_trace.tcl

load_stage 3_pdn
load_timing
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# First placement
# ============================================================================

global_placement -density $place_density -random_seed $place_seed

# ============================================================================
# Registers by clock
# ============================================================================

# A first stage of a synchronizer samples another domain and must never end
# a chain, because the scan output would then carry a crossing.
proc is_first_stage {inst clock} {
  if {[string match "*first_stage*" [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_scan_flop [$driver getInst]]} {
    return 0
  }
  return [expr {[lindex [clock_of [$driver getInst]] 0] ne $clock}]
}

set registers {}
set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [clock_of $inst] clock problem
  if {$clock eq "" || $problem ne ""} {
    puts stderr "ERROR: scan register [$inst getName] cannot shift: $clock $problem"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend registers [list $inst $x $y $clock [is_first_stage $inst $clock]]
  if {[lsearch -exact $domains $clock] < 0} {
    lappend domains $clock
  }
}
set register_count [llength $registers]
puts "scan: $register_count registers in domains $domains"

# ============================================================================
# Chains by location
# ============================================================================

# The core is cut into horizontal bands of equal register count, one chain
# each. Inside a band the registers are taken in strips of 40 um, east and
# west in turn. Each domain then forms one run of the chain, so a chain
# changes clock at most once per extra domain.
set strip_height [expr {40 * $dbu}]
set by_y [lsort -integer -index 2 $registers]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $register_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $register_count / $scan_chain_count - 1}]
  set band  [lrange $by_y $first $last]
  set band_bottom [lindex $band 0 2]

  set keyed {}
  foreach register $band {
    lassign $register inst x y clock
    set strip [expr {($y - $band_bottom) / $strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list [lsearch -exact $domains $clock] $strip $along $register]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }

  # A chain must not end on a first stage: the last such register changes
  # place with the nearest earlier register of its domain that is not one.
  set end [expr {[llength $ordered] - 1}]
  if {[lindex $ordered $end 4]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      set other [lindex $ordered $index]
      if {![lindex $other 4] && [lindex $other 3] eq [lindex $ordered $end 3]} {
        set ordered [lreplace $ordered $index $index [lindex $ordered $end]]
        set ordered [lreplace $ordered $end $end $other]
        break
      }
    }
    if {[lindex $ordered $end 4]} {
      puts stderr "ERROR: chain $chain can only end on a synchronizer first stage"
      exit 1
    }
  }
  lappend chains $ordered
}

# ============================================================================
# Stitch
# ============================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The port was tied low in the RTL, and keeps its output buffer if it has one.
proc drive_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [net_driver $old]
  if {$driver ne "" && [regexp {__buf_} [master_name [$driver getInst]]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $old
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      set cell [$iterm getInst]
      if {[regexp {__conb_} [master_name $cell]]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$tie getITerms]] + [llength [$tie getBTerms]] == 0} {
      odb::dbNet_destroy $tie
    }
  }
}

if {[$db findMaster $lockup_master] eq "NULL" || [is_dont_use $lockup_master]} {
  puts stderr "ERROR: lock-up latch $lockup_master is not an approved cell"
  exit 1
}

set lockup_count 0
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous_net [port_net "$scan_in_prefix\[$chain\]"]
  set previous_clock ""
  set previous_inst ""
  set chain_lockups 0
  foreach register [lindex $chains $chain] {
    lassign $register inst x y clock

    # Lock-up latch, transparent while the launching clock is low
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      if {![string match "*:rise" $previous_clock]} {
        puts stderr "ERROR: no lock-up latch for a chain leaving $previous_clock"
        exit 1
      }
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] \
        "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      lassign [$previous_inst getLocation] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      set previous_net [output_net $latch Q]
      incr chain_lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous_clock $clock
    set previous_inst $inst
  }
  drive_scan_out "$scan_out_prefix\[$chain\]" $previous_net
  incr lockup_count $chain_lockups

  set members [lindex $chains $chain]
  puts $report [format "chain %d  registers %d  lockups %d  first %s  last %s" $chain \
    [llength $members] $chain_lockups [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
puts "scan: $scan_chain_count chains, $lockup_count lock-up latches (see $report_dir/scan_chains.txt)"

save_stage 4_scan_stitch
