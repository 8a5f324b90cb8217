# ============================================================================
# macro_overlap.tcl
# Placed block with aligner B moved halfway onto aligner A
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_stage 5_place

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts stderr "ERROR: no instance $name"
    exit 1
  }
  return $inst
}

set moved [find_instance u_align_b/u_delay_line/u_macro]
set fixed [find_instance u_align_a/u_delay_line/u_macro]
lassign [$fixed getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + [[$fixed getMaster] getWidth] / 2}] $y
$moved setPlacementStatus FIRM

write_db $::env(CASE_DIR)/5_place.odb
