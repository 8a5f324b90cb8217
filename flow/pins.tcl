# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

# Sourced by floorplan.tcl after macros.tcl, whose macro edges bound the spans.

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    puts stderr "ERROR: no port matches $patterns"
    exit 1
  }
  return $names
}

proc span {edge low high} {
  global dbu
  return [format "%s:%.2f-%.2f" $edge [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

set corner [expr {round($pin_corner_keepout * $dbu)}]
set die    [$block getDieArea]

# ============================================================================
# West, samples in
# ============================================================================

# Between the guard windows of the two branches, where the sample FIFOs sit.
set middle [expr {($west_a_bottom + $west_b_top) / 2}]
set_io_pin_constraint -group -order -pin_names [port_names {smp_a_*}] \
  -region [span left $middle $west_a_bottom]
set_io_pin_constraint -group -order -pin_names [port_names {smp_b_*}] \
  -region [span left $west_b_top $middle]

# ============================================================================
# North, FFT out over the aligners and FFT in toward the cell path
# ============================================================================

set align_left  [[$align_a getBBox] xMin]
set align_right [expr {max([[$align_a getBBox] xMax], [[$align_b getBBox] xMax])}]
set_io_pin_constraint -pin_names [port_names {fft_out_*}] \
  -region [span top $align_left $align_right]
set_io_pin_constraint -pin_names [port_names {fft_in_*}] \
  -region [span top [expr {$align_right + $channel}] [expr {[$die xMax] - $corner}]]

# ============================================================================
# East, demapper
# ============================================================================

set_io_pin_constraint -group -order -pin_names [port_names {dmp_*}] \
  -region [span right $east_b_top $east_a_bottom]

# ============================================================================
# South, configuration, clocks, resets and test
# ============================================================================

set south_left  [expr {$west_right + $channel}]
set south_right [expr {$east_left - $channel}]
set south_third [expr {($south_right - $south_left) / 3}]
set_io_pin_constraint -pin_names [port_names {cfg_in_* cfg_out_*}] \
  -region [span bottom [expr {$south_left + $south_third}] [expr {$south_right - $south_third}]]
set_io_pin_constraint -pin_names \
  [port_names {clk_core clk_sample rst_core_n rst_sample_n scan_en test_mode scan_in* scan_out*}] \
  -region [span bottom $south_left [expr {$south_left + $south_third}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout
