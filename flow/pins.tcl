# ============================================================================
# pins.tcl
# Port placement from the pin table of release 3.0
# ============================================================================

# Sourced by floorplan.tcl after macros.tcl.

# The pins of release 3.0 keep the edge, layer and order by interface of
# release 1.1 and stand along the longer edges of the new outline. Each
# signal pin is put back on its layer and rectangle from the table written
# from the placed layout in which they were first moved.
# The rectangles are drawn as they stand, since place_pin rounds a pin's
# centre and length to the grid and moved 2 nm edges.
# The supply pins are the grid's met5 straps.
set pin_table [file join $project_root flow pins_release_3_0.tsv]
set table [open $pin_table]
set rows [split [read $table] "\n"]
close $table

set tech [[ord::get_db] getTech]
set placed {}
foreach row $rows {
  if {$row eq "" || [string index $row 0] eq "#" || [string match "pin\t*" $row]} {
    continue
  }
  lassign [split $row "\t"] name direction use layer x1 y1 x2 y2
  if {$use ne "SIGNAL"} {
    continue
  }
  if {[$block findBTerm $name] eq "NULL"} {
    puts stderr "ERROR: $pin_table names $name, which is no port of the block"
    exit 1
  }
  if {[lsearch -exact $placed $name] >= 0} {
    puts stderr "ERROR: $pin_table gives $name more than one rectangle"
    exit 1
  }
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus PLACED
  lappend placed $name
}

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    puts stderr "ERROR: port [$bterm getName] is not in $pin_table"
    exit 1
  }
}
puts "pins: [llength $placed] placed from $pin_table"
