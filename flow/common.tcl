# ============================================================================
# common.tcl
# Library loading and stage save for the layout scripts
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

proc require_file {path} {
  if {![file exists $path]} {
    puts stderr "ERROR: missing input $path"
    exit 1
  }
}

proc load_libraries {{scenes single}} {
  global tech_lef cell_lef sram_lefs slow_lib fast_lib sram_libs thread_count timing_scenes
  foreach path [concat [list $tech_lef $cell_lef $slow_lib $fast_lib] $sram_lefs $sram_libs] {
    require_file $path
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty $slow_lib
  if {$scenes eq "modes_corners"} {
    read_liberty $fast_lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  set timing_scenes $scenes
  set_thread_count $thread_count
}

# Cells barred from every step that adds or resizes cells
proc apply_dont_use {} {
  global dont_use_file
  require_file $dont_use_file
  set patterns {}
  set handle [open $dont_use_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend patterns {*}$line
    }
  }
  close $handle
  if {[llength $patterns] == 0} {
    puts stderr "ERROR: $dont_use_file lists no cells"
    exit 1
  }
  set_dont_use $patterns
  set ::dont_use_patterns $patterns
  puts "dont_use: [llength $patterns] patterns from $dont_use_file"
}

proc is_dont_use {master_name} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  puts stderr "ERROR: no site $name in the LEF files"
  exit 1
}

# From the clock tree on, every step times four scenes: the flow's functional
# constraints and the sign-off shift constraints, each at the slow and the
# fast corner. Shift times both clocks as one, so only there do paths between
# the clocks get hold checks. The SRAMs have a typical view only, which
# serves both corners.
proc load_timing {} {
  global sdc_file shift_sdc_file platform_dir timing_scenes slow_lib fast_lib sram_libs
  require_file $sdc_file
  if {$timing_scenes ne "modes_corners"} {
    read_sdc $sdc_file
  } else {
    require_file $shift_sdc_file
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    if {[llength [info globals scenes_defined]] == 0} {
      foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty [concat [list $slow_lib] $sram_libs]
        define_scene ${mode}_fast -mode $mode -liberty [concat [list $fast_lib] $sram_libs]
      }
      set ::scenes_defined 1
    }
  }
  source $platform_dir/setRC.tcl
}

proc load_stage {stage {scenes single}} {
  global layout_dir
  require_file $layout_dir/$stage.odb
  load_libraries $scenes
  read_db $layout_dir/$stage.odb
  apply_dont_use
}

proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "saved $layout_dir/$stage.odb and .def"
}

# Marks the buffers and inverters behind ports held by case analysis, and
# the nets between them, as not to be touched (flag 1) or frees them again
# (flag 0). Returns the number of cells.
proc keep_static_trees {ports flag} {
  set block [ord::get_db_block]
  set pending [lmap port $ports {$block findNet $port}]
  set cells 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch $flag
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp {__(buf|bufbuf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch $flag
      incr cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Hold buffers against the cell area; the specification allows under 8 %.
proc report_hold_buffers {} {
  global hold_buffer_prefix fill_masters
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set hold_area 0.0
  set cell_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $fill_masters} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp "(^|/)$hold_buffer_prefix\[0-9\]+\$" [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers: %d cells, %.0f um2 of %.0f um2 cell area (%.2f %%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

# Slack of each path group in every scene, and the worst paths in files
proc report_stage_timing {stage {spare_arguments {}}} {
  global report_dir
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "$stage: setup in $scene"
    report_checks -path_delay max -scene $scene -format slack_only
    puts "$stage: hold in $scene"
    report_checks -path_delay min -scene $scene -format slack_only
  }
  report_tns -max
  report_tns -min
  report_checks -path_delay max -group_path_count 10 -scene func_slow -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/${stage}_setup.txt
  report_checks -path_delay max -format end -group_path_count 40 -scene func_slow > $report_dir/${stage}_setup_ends.txt
  report_checks -path_delay min -group_path_count 10 -scene func_fast -digits 3 > $report_dir/${stage}_hold_fast.txt
  report_checks -path_delay min -group_path_count 10 -scene shift_slow -digits 3 > $report_dir/${stage}_hold_shift.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.txt
  report_sram_clocks $report_dir/${stage}_sram_clocks.txt
  report_clock_trees $report_dir/${stage}_clocks.txt
  report_release_trees $report_dir/${stage}_release.txt {func_slow func_fast shift_slow shift_fast}
  report_design_area
  report_hold_buffers
  report_spares {*}$spare_arguments
}

# Inputs of one SRAM port: the pins whose name ends in the port's digit
proc sram_port_inputs {macro port} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    set base [regsub {\[.*} [get_property $pin lib_pin_name] {}]
    if {[string index $base end] eq $port && ![string match clk* $base]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst hold into each SRAM port at the fast corner and the worst read-data
# path at the slow one, with both clock paths, so that each macro clock pin
# can be compared with the registers that launch into it
proc report_sram_clocks {file} {
  global sram_clock_pin_names
  set handle [open $file w]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  foreach macro [lsort $macros] {
    foreach port {0 1} {
      set ends [find_timing_paths -path_delay min -to [sram_port_inputs $macro $port] -scene func_fast]
      foreach path_end $ends {
        puts $handle [format "hold  ff %-34s port %d %8.3f ns from %s" $macro $port \
          [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
      }
    }
    foreach clock_pin $sram_clock_pin_names {
      puts $handle [format "slew     %-34s %-6s %8.3f ns" $macro $clock_pin \
        [get_property [get_pins $macro/$clock_pin] slew_max_rise]]
    }
    set ends [find_timing_paths -path_delay max -from [get_pins $macro/clk1] -scene func_slow]
    foreach path_end $ends {
      puts $handle [format "setup ss %-34s read   %8.3f ns to %s" $macro \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $handle
  foreach macro [lsort $macros] {
    foreach port {0 1} {
      report_checks -path_delay min -to [sram_port_inputs $macro $port] -scene func_fast \
        -format full_clock_expanded -digits 3 >> $file
    }
    report_checks -path_delay max -from [get_pins $macro/clk1] -scene func_slow \
      -format full_clock_expanded -digits 3 >> $file
  }
}

# Each macro drives its read data straight into the wrapper's capture
# register, within half a cycle and under the pin's load limit of 27.56 fF.
# The place of each capture register lies just outside the channel in front
# of its read-data pin. Returns a list of {instance x y} in database units.
proc read_capture_places {} {
  global macro_channel capture_offset sram_read_data_pins
  set block [ord::get_db_block]
  set gap   [expr {round(($macro_channel + $capture_offset) * [$block getDefUnits])}]
  set places {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
      if {![string match $sram_read_data_pins [[$pin getMTerm] getName]]} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

      # out through the nearest macro edge
      set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                          [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      switch $side {
        0 { set x [expr {[$box xMin] - $gap}] }
        1 { set x [expr {[$box xMax] + $gap}] }
        2 { set y [expr {[$box yMin] - $gap}] }
        3 { set y [expr {[$box yMax] + $gap}] }
      }

      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $macro && [[$inst getMaster] isSequential]} {
          lappend places [list $inst $x $y]
        }
      }
    }
  }
  return $places
}

# Spare groups with their area, share of the cell area and farthest
# register. A stage stops here if a group is gone, or a spare has lost its
# master, its tie or its open output. The spares that an ECO took are
# named in taken, and a database read from DEF, which has lost the group
# count of the placement, is given it in planned.
proc report_spares {{taken {}} {planned {}}} {
  global spare_tie_master spare_cells spare_high_pins spare_open_pins
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set expected [concat [list tie $spare_tie_master] $spare_cells]
  set members [dict create]
  set cell_area 0.0
  set spare_area 0.0
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
      set spare_area [expr {$spare_area + $area}]
      dict set members $group $kind $inst
    } elseif {[regexp {__(s?e?df|dl[xr])[a-z]*_[0-9]+$} [$master getName]]} {
      lappend registers $inst
    }
  }

  set faults {}
  set property [odb::dbIntProperty_find $block spare_groups]
  if {$planned eq ""} {
    set planned [expr {$property eq "NULL" ? -1 : [$property getValue]}]
  }
  if {[dict size $members] != $planned} {
    lappend faults "[dict size $members] groups where $planned were placed"
  }
  set centres {}
  dict for {group kinds} $members {
    set low  spare_${group}_low
    set high spare_${group}_high
    set sum_x 0.0
    set sum_y 0.0
    foreach {kind master_name} $expected {
      if {![dict exists $kinds $kind]} {
        lappend faults "spare_${group}_$kind is gone"
        continue
      }
      set inst [dict get $kinds $kind]
      if {[[$inst getMaster] getName] ne $master_name} {
        lappend faults "spare_${group}_$kind is [[$inst getMaster] getName]"
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$kind eq "tie"} {
          set wanted [expr {$pin eq "HI" ? $high : $low}]
        } elseif {[$mterm getIoType] ne "INPUT" || $pin in $spare_open_pins} {
          set wanted ""
        } elseif {$pin in $spare_high_pins} {
          set wanted $high
        } else {
          set wanted $low
        }
        if {$net_name ne $wanted && "spare_${group}_$kind" ni $taken} {
          lappend faults "spare_${group}_$kind/$pin on '$net_name', not '$wanted'"
        }
      }
    }
    foreach net_name [list $low $high] {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
          lappend faults "$net_name reaches [[$iterm getInst] getName]"
        }
      }
    }
    set count [expr {[dict size $kinds]}]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set farthest 0.0
  set farthest_name none
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set shortest 1e30
    foreach centre $centres {
      set shortest [expr {min($shortest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$shortest > $farthest} {
      set farthest $shortest
      set farthest_name [$inst getName]
    }
  }
  puts [format "spare cells: %d groups, %.0f um2 of %.0f um2 cell area (%.2f %%), farthest register %.1f um (%s)" \
    [dict size $members] $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}] \
    [expr {$farthest / $dbu}] $farthest_name]
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      puts stderr "ERROR: $fault"
    }
    puts stderr "ERROR: [llength $faults] faults in the spare cells"
    exit 1
  }
}
