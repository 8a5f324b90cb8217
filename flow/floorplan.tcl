# ============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of the dcf block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

require_file $netlist_file
load_libraries
read_verilog $netlist_file
link_design $design_name
apply_dont_use
load_timing

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Fixed outline
# ============================================================================

# Utilization counts standard cells and macros over the core area.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site        [find_site $site_name]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_count  [expr {int(round($core_width / $site_width))}]
set row_count   [expr {int(round($core_height / $row_height))}]
set margin_x    [expr {($die_width - $core_width) / 2.0}]
set margin_y    [expr {($die_height - $core_height) / 2.0}]

# The outline is frozen, so a core off the site grid is an error, never a rounding.
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height \
                                margin_x $margin_x $site_width margin_y $margin_y $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "$name $value um is not a whole number of $step um steps"
  }
}

puts [format "netlist area: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "outline from the settings: cells %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
  $outline_cell_area $die_width $die_height $core_width $core_height]
set derived [outline_from_area $cell_area]
puts [format "outline from this netlist: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites)" \
  [dict get $derived die_width] [dict get $derived die_height] [dict get $derived core_width] \
  [dict get $derived core_height] [dict get $derived rows] [dict get $derived sites]]
if {abs($macro_area - $outline_macro_area) > 1.0} {
  puts stderr [format "ERROR: the netlist holds %.0f um2 of macros, the outline counts %.0f um2" \
    $macro_area $outline_macro_area]
  exit 1
}
puts [format "die: %.2f x %.2f um, core: %.2f x %.2f um (%d rows of %d sites)" \
  $die_width $die_height $core_width $core_height $row_count $site_count]
puts [format "utilization at the fixed outline: %.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site_name
source $platform_dir/make_tracks.tcl

# ============================================================================
# Macros, pins and taps
# ============================================================================

source $project_root/flow/macros.tcl
source $project_root/flow/pins.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master

report_design_area
save_stage 1_floorplan
