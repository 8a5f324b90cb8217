# ============================================================================
# register_clock_tied.tcl
# Placed block with one functional register clocked by a spare tie
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_stage 5_place

set block [ord::get_db_block]
set tie_net [$block findNet spare_0_low]
$tie_net setDoNotTouch 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [regexp {__s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && ![$inst isDoNotTouch] && [$clock getNet] ne "NULL"} {
    $clock disconnect
    $clock connect $tie_net
    puts "[$inst getName]/CLK on spare_0_low"
    break
  }
}

write_db $::env(CASE_DIR)/5_place.odb
