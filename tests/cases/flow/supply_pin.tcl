# ============================================================================
# supply_pin.tcl
# Placed block with one cell's VPWR pin off its net
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_stage 5_place

foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VPWR]
  # the database refuses to change a cell marked not to be touched
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![[$inst getMaster] isBlock]
      && ![$inst isDoNotTouch]} {
    $pin disconnect
    puts "disconnected [$inst getName]/VPWR"
    break
  }
}

write_db $::env(CASE_DIR)/5_place.odb
