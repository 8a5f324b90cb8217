# ============================================================================
# scan_swap.tcl
# Replaces plain flip-flops by their scan versions
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $project_root/flow/scan_trace.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [port_net $scan_enable_port]

proc scan_master {plain} {
  regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $plain -> prefix function drive
  set candidates [list $drive]
  foreach other {1 2 4} {
    if {$other ne $drive} {
      lappend candidates $other
    }
  }
  foreach size $candidates {
    set name ${prefix}s${function}_$size
    if {[[ord::get_db] findMaster $name] ne "NULL" && ![is_dont_use $name]} {
      return $name
    }
  }
  return ""
}

# ============================================================================
# Swap
# ============================================================================

# A register whose clock cannot be pulsed in shift mode stays a plain
# flip-flop and is reported, because a chain through it would not shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![is_plain_flop $inst]} {
    continue
  }
  set name  [$inst getName]
  set plain [master_name $inst]
  lassign [clock_of $inst] clock problem
  if {$clock eq "" || $problem ne ""} {
    lappend kept [list $name $plain $problem]
    continue
  }
  set target [scan_master $plain]
  if {$target eq ""} {
    lappend kept [list $name $plain "no approved scan version"]
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $target] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  incr swapped
}

set report [open $report_dir/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach entry $kept {
  puts $report [join $entry "  "]
}
close $report
puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept plain (see $report_dir/scan_swap.txt)"

save_stage 2_scan_swap
