# ============================================================================
# macros.tcl
# SRAM placement from the data flow
# ============================================================================

# Sourced by floorplan.tcl with the rows made.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]
set channel     [expr {round($macro_channel * $dbu)}]
set site_step   [[find_site $site_name] getWidth]
set top_grid    [expr {round($macro_top_grid * $dbu)}]
set top_offset  [expr {round($macro_top_offset * $dbu)}]
set band        [expr {round($macro_register_band * $dbu)}]

proc find_macro {path} {
  set pattern "^[string map {/ {[./]}} $path]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts stderr "ERROR: macro $path matched [llength $found] instances"
    exit 1
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  return [[$inst getMaster] getHeight]
}

# Macros go on the site grid in x, moved east except in the east column. The
# top edge sits 0.8 um above a multiple of 6.9 um, where SRAM columns routed
# cleanly on this kit, and is moved toward the middle of the core. Neither
# move narrows a channel.
proc snap_macro {inst x y toward_top toward_west} {
  global core_left site_step top_grid top_offset
  set sites [expr {double($x - $core_left) / $site_step}]
  if {$toward_west} {
    set x [expr {$core_left + int(floor($sites)) * $site_step}]
  } else {
    set x [expr {$core_left + int(ceil($sites)) * $site_step}]
  }
  set top [expr {$y + [macro_height $inst] - $top_offset}]
  if {$toward_top} {
    set top [expr {(($top + $top_grid - 1) / $top_grid) * $top_grid}]
  } else {
    set top [expr {($top / $top_grid) * $top_grid}]
  }
  return [list $x [expr {$top + $top_offset - [macro_height $inst]}]]
}

proc put_macro {inst x y orientation toward_top {toward_west 0}} {
  global dbu
  lassign [snap_macro $inst $x $y $toward_top $toward_west] x y
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-5s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] \
    $orientation [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  return $box
}

# In R0 the read port lies along the north edge and up the east edge, and
# the write port up the west edge and along the west half of the south edge,
# so the two clock pins sit at opposite corners. Every macro keeps its read
# data toward the logic, which leaves two orientations. Of those, the one is
# taken that sets both clock pins on edges facing placeable rows. A clock pin
# in a corner closed by the die edge and a neighbouring macro lies far from
# every register, and the chain that carries its gated clock then crosses
# the die.
set p1_a     [find_macro u_p1_a/u_delay_line/u_macro]
set p1_b     [find_macro u_p1_b/u_delay_line/u_macro]
set gi_a     [find_macro u_gi_a/u_window/u_macro]
set gi_b     [find_macro u_gi_b/u_window/u_macro]
set align_a  [find_macro u_align_a/u_delay_line/u_macro]
set align_b  [find_macro u_align_b/u_delay_line/u_macro]
set pilot_a0 [find_macro u_pilot_a/u_store0/u_macro]
set pilot_a1 [find_macro u_pilot_a/u_store1/u_macro]
set pilot_a2 [find_macro u_pilot_a/u_store2/u_macro]
set pilot_b0 [find_macro u_pilot_b/u_store0/u_macro]
set pilot_b1 [find_macro u_pilot_b/u_store1/u_macro]
set pilot_b2 [find_macro u_pilot_b/u_store2/u_macro]

# ============================================================================
# Front-end column, west
# ============================================================================

# A macro whose read data faced the next macro of its column across one
# channel would have no register site within reach of its read data pins.
# The corner macro therefore turns its read data toward the die edge and
# stands a band of rows further in, so that its capture registers fit
# between its channel and the core edge. The guard window below it reads
# toward the middle. The write clock pins face the logic east of the column.
# Branch B mirrors branch A about the middle.
set box [put_macro $p1_a [expr {$core_left + $channel}] \
  [expr {$core_top - $channel - $band - [macro_height $p1_a]}] MY 0]
set box [put_macro $gi_a [expr {$core_left + $channel}] \
  [expr {[$box yMin] - $channel - [macro_height $gi_a]}] R180 0]
set west_a_bottom [$box yMin]

set box [put_macro $p1_b [expr {$core_left + $channel}] \
  [expr {$core_bottom + $channel + $band}] R180 1]
set box [put_macro $gi_b [expr {$core_left + $channel}] \
  [expr {[$box yMax] + $channel}] MY 1]
set west_b_top [$box yMax]

if {$west_b_top + $channel > $west_a_bottom} {
  puts stderr "ERROR: the west column does not fit the core height"
  exit 1
}
set west_right [expr {$core_left + $channel + max([macro_width $p1_a], [macro_width $gi_a])}]

# ============================================================================
# Pilot store column, east
# ============================================================================

# As in the west column, the corner store reads toward the die edge across a
# band of rows, and the second store toward the middle, where the combiner
# stands. The write pins face west, toward the pilot estimator.
set east_x [expr {$core_right - $channel - [macro_width $pilot_a0]}]
set box [put_macro $pilot_a0 $east_x \
  [expr {$core_top - $channel - $band - [macro_height $pilot_a0]}] R0 0 1]
set box [put_macro $pilot_a1 $east_x \
  [expr {[$box yMin] - $channel - [macro_height $pilot_a1]}] MX 0 1]
set east_a_bottom [$box yMin]

set box [put_macro $pilot_b0 $east_x [expr {$core_bottom + $channel + $band}] MX 1 1]
set box [put_macro $pilot_b1 $east_x [expr {[$box yMax] + $channel}] R0 1 1]
set east_b_top [$box yMax]

if {$east_b_top + $channel > $east_a_bottom} {
  puts stderr "ERROR: the east column does not fit the core height"
  exit 1
}
set east_left [$box xMin]

# ============================================================================
# Aligners, north
# ============================================================================

# Both aligners sit under the FFT output pins, read data facing down. The
# read pins lie toward the west end of each aligner and the write pins toward
# the east end, each at the mouth of a channel.
set align_y [expr {$core_top - $channel - [macro_height $align_a]}]
set box [put_macro $align_a [expr {[[$p1_a getBBox] xMax] + $channel}] $align_y R180 0]

set top_row_need [expr {[$box xMax] + $channel + [macro_width $align_b] + $channel}]
if {$top_row_need <= $east_left} {
  set align_b_box [put_macro $align_b [expr {[$box xMax] + $channel}] $align_y R180 0]
  puts "top row fits: [expr {($east_left - $top_row_need) / $dbu}] um to spare"
} else {
  puts stderr "ERROR: the top row is short by [expr {($top_row_need - $east_left) / $dbu}] um"
  exit 1
}

# ============================================================================
# Third pilot stores
# ============================================================================

# Each third store stands west of its branch's second store, with a band of
# rows between their channels. The gap carries the FFT input bus, which
# enters above it, the read data of the first store and the stores' write
# addresses, and one channel alone overflowed. The store of branch A would
# cover the read face of the B aligner if it stood one channel below the top
# row, so it drops by a band of placeable rows, in which the aligner's read
# data registers sit. The store of branch B stands level with its second
# store, since nothing reads across its south face. The read port of each
# faces the window logic of its branch, which lies toward the middle and the
# west.
set third_x [expr {[[$pilot_a1 getBBox] xMin] - 2 * $channel - $band - [macro_width $pilot_a2]}]
set box [put_macro $pilot_a2 $third_x \
  [expr {[$align_b_box yMin] - 2 * $channel - $band - [macro_height $pilot_a2]}] R180 0 1]
set third_a_bottom [$box yMin]
set box [put_macro $pilot_b2 $third_x [[$pilot_b1 getBBox] yMin] MY 1 1]
set third_b_top [$box yMax]

if {$third_b_top + 2 * $channel > $third_a_bottom} {
  puts stderr "ERROR: the third stores leave no placeable rows between them"
  exit 1
}
if {$third_x - $channel < $west_right + $channel} {
  puts stderr "ERROR: the third stores reach the west column"
  exit 1
}
puts [format "middle of the core: %.1f um between the second stores, %.1f um between the third stores" \
  [expr {double($east_a_bottom - $east_b_top) / $dbu}] [expr {double($third_a_bottom - $third_b_top) / $dbu}]]

# ============================================================================
# Channels
# ============================================================================

# Every macro edge has pins in use, so each macro keeps a channel of
# $macro_channel um on all sides. A soft blockage over it keeps the placer
# from filling the channel, and buffers may still go there. Where less than a
# band of rows would be left between the blockage and the core edge, the
# blockage runs on to the edge.
proc blockage_edge {edge limit direction} {
  global band
  if {$direction * ($limit - $edge) < $band} {
    return $limit
  }
  return $edge
}

foreach inst [list $p1_a $p1_b $gi_a $gi_b $align_a $align_b \
                   $pilot_a0 $pilot_a1 $pilot_a2 $pilot_b0 $pilot_b1 $pilot_b2] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [blockage_edge [expr {max($core_left,   [$box xMin] - $channel)}] $core_left   -1] \
    [blockage_edge [expr {max($core_bottom, [$box yMin] - $channel)}] $core_bottom -1] \
    [blockage_edge [expr {min($core_right,  [$box xMax] + $channel)}] $core_right   1] \
    [blockage_edge [expr {min($core_top,    [$box yMax] + $channel)}] $core_top     1]]
  $blockage setSoft
}
