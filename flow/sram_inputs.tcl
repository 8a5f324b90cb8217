# ============================================================================
# sram_inputs.tcl
# Upper-layer wiring at SRAM input pins
# ============================================================================

# Length in um of the met3 and met4 shapes that touch an SRAM input pin or
# each other. A met3 and a met4 shape that overlap are taken as joined by a
# via, so the figure can only err long.
proc sram_pin_wire {iterm} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set upper {met3 met4}
  set pin_box [$iterm getBBox]
  set shapes {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin [[$iterm getNet] getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni $upper} {
      continue
    }
    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set joined [list [list pin [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach candidate $shapes {
      lassign $candidate layer x0 y0 x1 y1
      set hit 0
      foreach member $joined {
        lassign $member other a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend joined $candidate
        set grown 1
      } else {
        lappend left $candidate
      }
    }
    set shapes $left
  }
  set length [dict create met3 0.0 met4 0.0]
  foreach member [lrange $joined 1 end] {
    lassign $member layer x0 y0 x1 y1
    dict set length $layer [expr {[dict get $length $layer] + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
  }
  return $length
}

# SRAM inputs over the limit, clock pins left out
proc long_sram_inputs {} {
  global sram_input_wire_limit
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set length [sram_pin_wire $iterm]
      if {[dict get $length met3] > $sram_input_wire_limit || [dict get $length met4] > $sram_input_wire_limit} {
        lappend found $iterm
      }
    }
  }
  return $found
}
