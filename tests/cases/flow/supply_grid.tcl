# ============================================================================
# supply_grid.tcl
# Placed block whose P1 macro A has lost its met4 to met5 vias
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_stage 5_place

set block [ord::get_db_block]
set macro [$block findInst u_p1_a/u_delay_line/u_macro]
if {$macro eq "NULL"} {
  puts stderr "ERROR: no instance u_p1_a/u_delay_line/u_macro"
  exit 1
}
set outline [$macro getBBox]

# Every VPWR via from met4 to met5 over the macro goes, so its supply
# columns hang free of the straps.
set removed 0
foreach wire [[$block findNet VPWR] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
      continue
    }
    set via [$box getBlockVia]
    if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} {
      continue
    }
    if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
        [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed vias over [$macro getName]"
if {$removed == 0} {
  exit 1
}

write_db $::env(CASE_DIR)/5_place.odb
