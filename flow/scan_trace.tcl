# ============================================================================
# scan_trace.tcl
# Net queries of the scan swap and stitch
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    puts stderr "ERROR: no port $name"
    exit 1
  }
  return [$bterm getNet]
}

# Port that drives a net, through buffers and inverters, or an empty string
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__(clk)?(buf|bufbuf|inv|invlp|bufinv)_} [master_name [$driver getInst]]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_plain_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} [master_name $inst]]
}

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$} [master_name $inst]]
}

# Clock of a register, traced back to its port through buffers, inverters and
# clock gates. Returns the port and edge, and why the register cannot shift
# when a clock gate on the way has no working test enable.
proc clock_of {inst} {
  set edge rise
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
    set edge fall
  }
  if {$iterm eq "NULL"} {
    return [list "" "no clock pin"]
  }
  set problem ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "clock pin unconnected"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "[$bterm getName]:$edge" $problem]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list "" "clock net [$net getName] has no driver"]
    }
    set cell [$driver getInst]
    set master [master_name $cell]
    if {[regexp {__sdlclkp_} $master]} {
      if {[source_port [[$cell findITerm SCE] getNet]] ne $::scan_enable_port} {
        set problem "clock gate [$cell getName] has its test enable off scan_en"
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__dlclkp_} $master]} {
      set problem "clock gate [$cell getName] has no test enable"
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|bufbuf)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {__(clk)?(inv|invlp|bufinv)_} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$cell findITerm A] getNet]
    } else {
      return [list "" "clock passes through [$cell getName] ($master)"]
    }
  }
  return [list "" "clock path deeper than 64 cells"]
}
