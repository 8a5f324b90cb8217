# ============================================================================
# eco_route.tcl
# Routing of the changed nets of a metal-only ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

proc eco_fail {message} {
  puts stderr "ERROR: eco_route: $message"
  exit 1
}

foreach name {ECO_PATCHED_DEF ECO_NETS ECO_ROUTED_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
set patched_def $::env(ECO_PATCHED_DEF)
set routed_def  $::env(ECO_ROUTED_DEF)
require_file $patched_def
require_file $::env(ECO_NETS)

# ============================================================================
# Scratch design
# ============================================================================

# The design is read from the DEF, not from the database, and no timing
# views are loaded, so the router has nothing to resize or buffer.
set start [clock milliseconds]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
set_thread_count $thread_count
read_def $patched_def
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]

# ============================================================================
# Changed nets
# ============================================================================

set handle [open $::env(ECO_NETS)]
set changed [dict create]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name in $patched_def"
  }
  if {[$net isSpecial]} {
    eco_fail "$name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    eco_fail "$name still has wiring in $patched_def"
  }
  dict set changed $name $net
}
close $handle
if {[dict size $changed] == 0} {
  eco_fail "$::env(ECO_NETS) names no net"
}

# ============================================================================
# Held nets
# ============================================================================

# Every other signal net becomes special, and its wiring becomes special
# wires of exactly the same rectangles and vias. The router then keeps those
# shapes as fixed obstacles. It would otherwise move or rip up neighbours and
# clock trunks, whatever their wire type or dont_touch says.
set wire_shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  lappend held_nets $net
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    switch [$shape getType] {
      0 {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire [$shape getVia] $x $y NONE
      }
      1 {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
      }
      2 {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      default {
        eco_fail "shape of type [$shape getType] on [$net getName]"
      }
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco_route: [dict size $changed] changed nets, [llength $held_nets] held nets with $held_shapes shapes\
  ([expr {[clock milliseconds] - $start}] ms)"

# Every special shape, held nets and supplies, to compare after routing
proc held_shape_list {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend shapes [list [$net getName] [$via getName] {*}[$box getViaXY]]
        } else {
          lappend shapes [list [$net getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}
set held_before [held_shape_list]

# ============================================================================
# Global and detailed route
# ============================================================================

set start [clock milliseconds]
set_routing_layers -signal $signal_layer_min-$eco_layer_max -clock $signal_layer_min-$eco_layer_max
global_route -verbose
puts "eco_route: global route [expr {[clock milliseconds] - $start}] ms"

set start [clock milliseconds]
detailed_route -output_drc $report_dir/eco_route_violations.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $eco_layer_max -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_route: detailed route [expr {[clock milliseconds] - $start}] ms, $violations violations"

# ============================================================================
# Antennas
# ============================================================================

set antenna_count [check_antennas -report_file $report_dir/eco_route_antennas.txt]
puts "eco_route: antenna violations after detailed route: $antenna_count"

# ============================================================================
# Results
# ============================================================================

set failures {}
if {$violations > 0} {
  lappend failures "$violations router violations (see $report_dir/eco_route_violations.rpt)"
}
set unrouted {}
set single {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single $name
  } elseif {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $single] > 0} {
  puts "eco_route: [llength $single] changed nets have one pin and no wiring: [join $single { }]"
}
if {[llength $unrouted] > 0} {
  lappend failures "[llength $unrouted] changed nets without wiring: [join $unrouted { }]"
}
if {![design_is_routed -verbose]} {
  lappend failures "the changed nets are not all joined"
}
if {[llength [$block getInsts]] != $instance_count} {
  lappend failures "the instance count went from $instance_count to [llength [$block getInsts]]"
}
if {[held_shape_list] ne $held_before} {
  lappend failures "the wiring of held nets changed"
}

# The held nets go back to plain nets without wiring, so that the DEF carries
# the routed wiring of the changed nets alone. The writer also refuses a
# special wire of odd width and length, which some router patches are.
foreach net $held_nets {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $routed_def
puts "eco_route: wrote $routed_def"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts stderr "ERROR: eco_route: $failure"
  }
  exit 1
}
puts "eco_route: [dict size $changed] nets routed on $signal_layer_min to $eco_layer_max, no violations"
