# ============================================================================
# macro_offgrid.tcl
# Placed block with pilot store A0 off the manufacturing grid
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_stage 5_place

set moved [[ord::get_db_block] findInst u_pilot_a/u_store0/u_macro]
if {$moved eq "NULL"} {
  puts stderr "ERROR: no instance u_pilot_a/u_store0/u_macro"
  exit 1
}

# Three database units is 3 nm, under the 5 nm grid.
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 3}] $y
$moved setPlacementStatus FIRM

write_db $::env(CASE_DIR)/5_place.odb
