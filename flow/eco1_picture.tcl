# ============================================================================
# eco1_picture.tcl
# Pictures of the ECO layout with its new cells marked
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set width [setting_from_env PICTURE_WIDTH 1200]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $layout_dir/final.def

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cells and macros as outlines, without the power grid, fill and wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false

# new cells of the ECO, found by their name
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set count 0
foreach inst [$block getInsts] {
  if {[string match "u_cfg/eco_*" [$inst getName]]} {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr count
  }
}
if {$count == 0} {
  puts stderr "ERROR: no ECO cells in $layout_dir/final.def"
  exit 1
}
select -type Inst -name "u_cfg/eco_*" -highlight 0
puts [format "eco picture: %d new cells within %.1f x %.1f um" $count \
  [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}]]

# The offscreen renderer has no window size, so each area is given.
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $width $layout_dir/final.png

# the area of the new cells, which is about three times as tall as wide
set border [expr {40.0 * $dbu}]
save_image -area [list [expr {($x_min - $border) / $dbu}] [expr {($y_min - $border) / $dbu}] \
                       [expr {($x_max + $border) / $dbu}] [expr {($y_max + $border) / $dbu}]] \
  -width [expr {$width / 2}] $layout_dir/final_zoom.png
puts "pictures $layout_dir/final.png and final_zoom.png"
