# ============================================================================
# picture.tcl
# Layout picture of a saved stage, drawn from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage    [setting_from_env PICTURE_STAGE 5_place]
set picture  [setting_from_env PICTURE_FILE $layout_dir/$stage.png]
set width    [setting_from_env PICTURE_WIDTH 1200]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $layout_dir/$stage.def

# Cells and macros as outlines, without the power grid and routing layers.
# A routed stage also shows its signal wires on met3 and met4.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
if {$stage in {8_drt final} || [string match eco* $stage]} {
  gui::set_display_controls "Layers/met3" visible true
  gui::set_display_controls "Layers/met4" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
}

# Instances matching the highlight pattern (spare_* for the spare groups)
# stand out over the other cells, which are left out.
set highlight [setting_from_env PICTURE_HIGHLIGHT ""]
if {$highlight ne ""} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  foreach pattern $highlight {
    select -type Inst -name $pattern -highlight 0
  }
}

# nets to show in a second colour, listed one a line in a file
set net_file [setting_from_env PICTURE_NET_FILE ""]
if {$net_file ne ""} {
  set handle [open $net_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    select -type Net -name $name -highlight 1
  }
  close $handle
}

# The offscreen renderer has no window size, so the area is given: the die,
# or a window in um.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [setting_from_env PICTURE_AREA \
  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]]
save_image -area $area -width $width $picture
puts "picture $picture"
