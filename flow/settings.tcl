# ============================================================================
# settings.tcl
# Layout settings of the dcf block, by stage
# ============================================================================

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ============================================================================
# Inputs and outputs
# ============================================================================

set design_name   dcf
set project_root  [file normalize [file join [file dirname [info script]] ..]]
set layout_dir    [file normalize [setting_from_env LAYOUT_DIR $project_root/build/layout]]
set netlist_file  [setting_from_env NETLIST       $project_root/build/synth/dcf.v]
set sdc_file      [setting_from_env LAYOUT_SDC    $project_root/constraints/dcf_flow.sdc]
set shift_sdc_file [setting_from_env LAYOUT_SHIFT_SDC $project_root/constraints/dcf_shift.sdc]
set dont_use_file [setting_from_env DONT_USE_FILE $project_root/build/cells/dont_use.txt]
set thread_count  [setting_from_env THREADS       4]
set report_dir    $layout_dir/reports

file mkdir $layout_dir $report_dir

# ============================================================================
# Kit views
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters  {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set slow_lib      $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib      $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAM Liberty views set a 0.04 ns slew limit on address and mask pins
# that no cell meets, and their LEF files give no gate area for the antenna
# rules, so the flow reads the build's run-time copies of both.
set view_dir      [setting_from_env KIT_VIEW_DIR $project_root/build/kit/lib]
set lef_copy_dir  [setting_from_env KIT_LEF_DIR  $project_root/build/kit/lef]
set sram_lefs     {}
set sram_libs     {}
foreach master $sram_masters {
  lappend sram_lefs $lef_copy_dir/$master.lef
  lappend sram_libs $view_dir/${master}_TT_1p8V_25C.lib
}

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the cells and macros at 48 % of the core and 1.25:1. The
# height is rounded up to whole rows and the width to whole sites, and each
# margin is 10 um rounded up the same way. The cell area is that of the
# synthesized netlist of commit 753374c. The floorplan prints the outline
# that its own netlist would give, so that it can be derived again.
set site_name           unithd
set site_width_nm       460
set row_height_nm       2720
set outline_cell_area   495141.0
set outline_macro_area  [expr {2 * 455.3 * 446.46 + 8 * 683.1 * 416.54 + 2 * 479.78 * 397.5}]
set outline_utilization 0.48
set outline_aspect      1.25
set outline_margin      10.0

proc outline_from_area {cell_area} {
  global outline_macro_area outline_utilization outline_aspect outline_margin site_width_nm row_height_nm
  set core_area [expr {($cell_area + $outline_macro_area) / $outline_utilization}]
  set height    [expr {sqrt($core_area / $outline_aspect)}]
  set rows      [expr {int(ceil($height * 1000 / $row_height_nm))}]
  set sites     [expr {int(ceil($outline_aspect * $height * 1000 / $site_width_nm))}]
  set margin_x  [expr {int(ceil($outline_margin * 1000 / $site_width_nm)) * $site_width_nm}]
  set margin_y  [expr {int(ceil($outline_margin * 1000 / $row_height_nm)) * $row_height_nm}]
  set core_w    [expr {$sites * $site_width_nm}]
  set core_h    [expr {$rows * $row_height_nm}]
  return [dict create core_area $core_area rows $rows sites $sites \
    core_width [expr {$core_w / 1000.0}] core_height [expr {$core_h / 1000.0}] \
    die_width [expr {($core_w + 2 * $margin_x) / 1000.0}] die_height [expr {($core_h + 2 * $margin_y) / 1000.0}]]
}

set outline     [outline_from_area $outline_cell_area]
set die_width   [dict get $outline die_width]
set die_height  [dict get $outline die_height]
set core_width  [dict get $outline core_width]
set core_height [dict get $outline core_height]

# Macro channels, and the band of placeable rows that a read face needs
# beyond its channel where another macro or the die edge stands close
set macro_channel       60.0
set macro_register_band 40.0
set macro_top_grid      6.9
set macro_top_offset    0.8

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal met3
set pin_layer_vertical   met2

# ============================================================================
# Taps and power grid
# ============================================================================

set tap_master        sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance      14
set power_net         VPWR
set ground_net        VGND
set rail_width        0.48
set strap4_width      1.6
set strap4_pitch      50.0
set strap5_width      3.2
set strap5_pitch      50.0
set sram_strap_gap    2.0

# ============================================================================
# Routing layers
# ============================================================================

set signal_layer_min  met1
set signal_layer_max  met4
set power_layers      {met1 met4 met5}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count  8
set scan_enable_port  scan_en
set scan_in_prefix    scan_in
set scan_out_prefix   scan_out
set scan_out_clock    clk_core
set lockup_master     sky130_fd_sc_hd__dlxtn_1
set scan_enable_max_fanout 20

# ============================================================================
# Placement
# ============================================================================

set place_density     0.55
set place_seed        1

# Read capture registers stand this far beyond the channel in front of their
# macro read-data pins, inside the band of register sites
set sram_read_data_pins {dout1*}
set capture_offset      3.0

# Capacity taken off each layer in the congestion estimate, as a flat block
# with six SRAMs on this kit routed with
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# ============================================================================
# Spare cells
# ============================================================================

# One group holds a tie cell and the cells below, 112.6 um2 in all. The logic
# drives are the smallest on the approved list that take a few hundred um of
# wire at ss, and the flip-flop is a scan flop with asynchronous reset.
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_cells {
  inv0   sky130_fd_sc_hd__inv_4
  inv1   sky130_fd_sc_hd__inv_4
  nand2  sky130_fd_sc_hd__nand2_2
  nor2   sky130_fd_sc_hd__nor2_2
  and2   sky130_fd_sc_hd__and2_2
  or2    sky130_fd_sc_hd__or2_2
  xor2   sky130_fd_sc_hd__xor2_2
  mux2   sky130_fd_sc_hd__mux2_2
  buf    sky130_fd_sc_hd__buf_4
  diode  sky130_fd_sc_hd__diode_2
  flop   sky130_fd_sc_hd__sdfrtp_2
}
# Inputs go to the tie cell's low output, these to its high one, so that
# the flip-flop stays out of reset. The diode pin stays open.
set spare_high_pins  {RESET_B}
set spare_open_pins  {DIODE}

# Groups stand on a grid of about this pitch. A grid point in a macro's
# keep-out moves to the nearest free place within half a pitch, or is
# dropped. A register that is still farther than the reach from every group
# gets a group beside it, in its channel if it stands in one. The reach is
# kept under the floorplan check's 150 um, because legalization moves the
# cells a little.
set spare_pitch      200.0
set spare_reach      145.0
set spare_row_width  16.0
set spare_macro_clearance 10.0

# ============================================================================
# Clock tree and repair
# ============================================================================

set clock_layer_min        met3
set clock_layer_max        met4
set clock_buffers          {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size     24
set clock_cluster_diameter 150
# options of the tree builder that the tool's make include adds
set clock_tool_options     [setting_from_env CTS_TOOL_OPTIONS ""]
set sram_clock_pin_names   {clk0 clk1}
set sram_gate_clock_pin    CLK
set sram_gate_output_pin   GCLK
# Each SRAM chain buffer drives up to the spacing of wire, over which
# clkbuf_8 left some macro clock pins at twice the slew of the registers.
set sram_clock_buffer      sky130_fd_sc_hd__clkbuf_16
set sram_clock_spacing     300
set sram_clock_levels      8
set sram_clock_late_stages 2
# The sample tree is delayed at its root by buffers of this size to the
# insertion of the core tree, with at most this many buffers.
set sample_delay_buffer    sky130_fd_sc_hd__clkbuf_2
set sample_delay_limit     40
# Hold margins, kept at ff, where hold binds (0.29 ns was the worst hold at
# ss). On the routed layout of release 4.0 the flow's own extraction, one RC
# model for both corners, read hold at most 0.053 ns above sign-off's on the
# 200 worst sign-off endpoints, 0.013 ns on average (make compare-hold). The
# eco stage keeps that and 0.03 ns for the rerouting of a later metal-only
# ECO, which mends hold only with spare cells: 0.085 ns. The global-route
# estimate read up to 0.058 ns above the flow's extraction of the same
# netlist after detailed routing, 0.046 ns on 95 % of those endpoints, so the
# grt stage keeps 0.085 + 0.046 = 0.13 ns and leaves the rest to the eco
# stage. The placement estimate read 0.10 ns above global routing on 95 % of
# the 200 worst endpoints but 0.015 ns on average over the 1,000 worst,
# mostly from clock paths that the two estimates time differently, so the
# tree stage takes the grt stage's margin rather than padding every path for
# those few.
set cts_setup_margin       0.05
set cts_hold_margin        0.13
# hold buffers are capped at the specification's share of the cell area
set hold_buffer_percent    8
set hold_buffer_prefix     hold

# ============================================================================
# Global route and antennas
# ============================================================================

set grt_setup_margin      0.05
# derived with the clock-tree stage's
set grt_hold_margin       0.13
# share of the slew limit, in percent, kept on the test_mode and scan_en trees
set static_slew_margin    15
set antenna_diode         sky130_fd_sc_hd__diode_2
set antenna_ratio_margin  30
set antenna_rounds        3

# ============================================================================
# Fill and detailed route
# ============================================================================

# Decap first, widest first, and plain fill for what is left. No delay cell
# may serve as fill.
set fill_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ============================================================================
# ECO
# ============================================================================

set eco_setup_margin  0.0
# derived with the clock-tree stage's
set eco_hold_margin   0.085
set eco_rounds        2

# A metal-only ECO routes its changed nets below the layers that carry the
# power grid and the long routes, so that those masks stay as in the base.
set eco_layer_max     met3
# options of the router that the tool's make include adds
set eco_route_options [setting_from_env ECO_ROUTE_TOOL_OPTIONS ""]

# SRAM inputs carry 0.06 um2 of gate, and sign-off may credit them no
# diffusion. A lone input may then collect 400 x 0.06 um2 of side area, which
# is 15 um of met3 or met4 at 0.8 um thickness. The limit keeps a fifth of
# that in hand.
set sram_input_buffer     sky130_fd_sc_hd__buf_2
set sram_input_wire_limit 12.0
