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

# Each read capture register goes in front of its macro read-data pin, where
# placement will hold it, before the chains are cut by location. Moved later,
# its scan neighbours would lie far off. Design repair otherwise buffers the
# pins of the registers that the placer leaves far away.
set capture_count 0
foreach place [read_capture_places] {
  lassign $place inst x y
  $inst setLocation $x $y
  incr capture_count
}
puts "read capture registers placed at their macro pins: $capture_count"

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

# The scan outputs are timed on the core clock, so the core domain closes
# every chain and no scan output is driven from another clock.
set domains [concat [lsearch -all -inline -not -glob $domains "$scan_out_clock:*"] \
                    [lsearch -all -inline -glob $domains "$scan_out_clock:*"]]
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
# Synchronizer pairs
# ============================================================================

# Each first stage is followed in its chain by the stage that it feeds, so
# that its output reaches no register but that one. The register that came
# after the first stage changes place with that next stage, which keeps the
# chain lengths and the clock of every place.
proc next_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set place_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set index 0
  foreach register [lindex $chains $chain] {
    dict set place_of [[lindex $register 0] getName] [list $chain $index]
    incr index
  }
}

# Pairs a first stage with its next stage. In one chain the next stage moves
# up behind the first stage. Across chains, which must keep their lengths,
# the register that follows the first stage changes place with the next
# stage, or else the register ahead of the next stage changes place with the
# first stage. No swap may take a first stage or the next stage of another
# pair, or change a place's clock.
proc movable {register clock} {
  return [expr {$register ne "" && [lindex $register 3] eq $clock && ![lindex $register 4]
                && [lindex $register 5] eq ""}]
}

proc pair_first_stage {chain index} {
  global chains place_of
  set register [lindex $chains $chain $index]
  set next [lindex $register 5]
  lassign [dict get $place_of [$next getName]] next_chain next_index
  if {$next_chain == $chain && $next_index == $index + 1} {
    return 1
  }
  set next_register [lindex $chains $next_chain $next_index]
  if {$next_chain == $chain && [lindex $next_register 3] eq [lindex $register 3]} {
    set members [lreplace [lindex $chains $chain] $next_index $next_index]
    if {$next_index < $index} {
      incr index -1
    }
    lset chains $chain [linsert $members [expr {$index + 1}] $next_register]
    set place 0
    foreach member [lindex $chains $chain] {
      dict set place_of [[lindex $member 0] getName] [list $chain $place]
      incr place
    }
    return 1
  }
  set follower [lindex $chains $chain [expr {$index + 1}]]
  set ahead ""
  if {$next_index > 0} {
    set ahead [lindex $chains $next_chain [expr {$next_index - 1}]]
  }
  if {[movable $follower [lindex $next_register 3]]} {
    lset chains $chain [expr {$index + 1}] $next_register
    lset chains $next_chain $next_index $follower
    dict set place_of [$next getName] [list $chain [expr {$index + 1}]]
    dict set place_of [[lindex $follower 0] getName] [list $next_chain $next_index]
    return 1
  }
  if {[movable $ahead [lindex $register 3]]} {
    lset chains $next_chain [expr {$next_index - 1}] $register
    lset chains $chain $index $ahead
    dict set place_of [[lindex $register 0] getName] [list $next_chain [expr {$next_index - 1}]]
    dict set place_of [[lindex $ahead 0] getName] [list $chain $index]
    return 1
  }

  # Where both neighbours are taken by other pairs, the next stage moves in
  # behind the first stage and a free register of its clock from further down
  # this chain takes its old place, so both chains keep their lengths.
  set members [lindex $chains $chain]
  for {set spare [expr {[llength $members] - 1}]} {$spare > $index + 1} {incr spare -1} {
    set candidate [lindex $members $spare]
    if {[movable $candidate [lindex $next_register 3]]} {
      set members [lreplace $members $spare $spare]
      set members [linsert $members [expr {$index + 1}] $next_register]
      lset chains $chain $members
      lset chains $next_chain $next_index $candidate
      set place 0
      foreach member $members {
        dict set place_of [[lindex $member 0] getName] [list $chain $place]
        incr place
      }
      dict set place_of [[lindex $candidate 0] getName] [list $next_chain $next_index]
      return 1
    }
  }

  # Otherwise the first stage moves in ahead of the next stage, and a free
  # register of its clock from further down that chain takes its old place.
  # A next stage at the head of a chain behind a first stage of another
  # chain, whose follower is a first stage too, leaves no other move.
  if {$next_chain != $chain} {
    set members [lindex $chains $next_chain]
    for {set spare [expr {[llength $members] - 1}]} {$spare > $next_index} {incr spare -1} {
      set candidate [lindex $members $spare]
      if {[movable $candidate [lindex $register 3]]} {
        set members [lreplace $members $spare $spare]
        set members [linsert $members $next_index $register]
        lset chains $next_chain $members
        lset chains $chain $index $candidate
        set place 0
        foreach member $members {
          dict set place_of [[lindex $member 0] getName] [list $next_chain $place]
          incr place
        }
        dict set place_of [[lindex $candidate 0] getName] [list $chain $index]
        return 1
      }
    }
  }

  # Where the runs of the clock are too short to hold both pairs, as when
  # the next stage is the only register of its clock in its chain, the next
  # stage moves in behind the first stage, and the last register of this
  # chain goes to the end of the other, so both chains keep their lengths.
  # The other chain's run of that clock may then vanish, with its lock-up.
  set members [lindex $chains $chain]
  set last [lindex $members end]
  set others [lindex $chains $next_chain]
  if {$next_chain != $chain && [movable $last [lindex $others end 3]] && ![lindex $members end-1 4]} {
    set members [linsert [lrange $members 0 end-1] [expr {$index + 1}] $next_register]
    set others [concat [lreplace $others $next_index $next_index] [list $last]]
    lset chains $chain $members
    lset chains $next_chain $others
    foreach changed [list $chain $next_chain] {
      set place 0
      foreach member [lindex $chains $changed] {
        dict set place_of [[lindex $member 0] getName] [list $changed $place]
        incr place
      }
    }
    return 1
  }
  return 0
}

# The next stage of each first stage is kept as the sixth field of its entry,
# and every next stage is marked as one in the fifth field of its own.
set next_stages {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  for {set index 0} {$index < [llength [lindex $chains $chain]]} {incr index} {
    set register [lindex $chains $chain $index]
    set next ""
    if {[lindex $register 4]} {
      set next [next_stage [lindex $register 0]]
    }
    if {$next ne ""} {
      lappend next_stages [$next getName]
    }
    lset chains $chain $index [lrange [concat $register [list $next]] 0 5]
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  for {set index 0} {$index < [llength [lindex $chains $chain]]} {incr index} {
    set register [lindex $chains $chain $index]
    if {[[lindex $register 0] getName] in $next_stages && [lindex $register 5] eq ""} {
      lset chains $chain $index 5 next_stage
    }
  }
}

set first_stages {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach register [lindex $chains $chain] {
    if {[lindex $register 4] && [lindex $register 5] ne ""} {
      lappend first_stages [[lindex $register 0] getName]
    }
  }
}
set apart $first_stages
for {set pass 0} {$pass < 4 && [llength $apart] > 0} {incr pass} {
  foreach name $apart {
    lassign [dict get $place_of $name] chain index
    pair_first_stage $chain $index
  }
  set apart {}
  foreach name $first_stages {
    lassign [dict get $place_of $name] chain index
    set next [lindex $chains $chain $index 5]
    if {[lindex $chains $chain [expr {$index + 1}] 0] ne $next} {
      lappend apart $name
    }
  }
}
puts "scan: [llength $first_stages] synchronizer first stages, [llength $apart] not followed by their next stage"
if {[llength $apart] > 0} {
  puts stderr "ERROR: first stages without their next stage behind them: [join [lrange $apart 0 9] {, }]"
  exit 1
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

# lock-up latches join the supply nets here, not at routing
global_connect

save_stage 4_scan_stitch
