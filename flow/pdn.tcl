# ============================================================================
# pdn.tcl
# Power grid of the dcf block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_scan_swap

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# Rails on met1, straps on met4 over the rows and on met5 over the whole
# block. The met5 straps are the block's supply pins. A pitch under the
# 60 um channel width puts at least one met4 strap in every channel.
define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width \
  -pitch $strap4_pitch -offset [expr {$strap4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width \
  -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ============================================================================
# SRAM grid
# ============================================================================

# Each SRAM's vccd1 and vssd1 columns on met4 are joined to the met5 straps
# that cross them. Core met4 straps stop short of the macro's top and bottom
# edges, by up to $sram_strap_gap um where the rows leave room, because a
# strap that ends on the edge blocks the met4 pin beside it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set above [expr {round($sram_strap_gap * $dbu)}]
  set below $above
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$row_box yMin] >= [$box yMax]} {
      set above [expr {min($above, [$row_box yMin] - [$box yMax])}]
    }
    if {[$row_box yMax] <= [$box yMin]} {
      set below [expr {min($below, [$box yMin] - [$row_box yMax])}]
    }
  }
  set halo [list 0 [expr {double($below) / $dbu}] 0 [expr {double($above) / $dbu}]]
  set grid sram_[string map {/ _} [$inst getName]]
  define_pdn_grid -name $grid -macro -instances "^[$inst getName]\$" \
    -starts_with POWER -grid_over_boundary -halo $halo
  add_pdn_connect -grid $grid -layers {met4 met5}
  puts "sram grid $grid, strap gap below and above: $halo"
}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_pdn
