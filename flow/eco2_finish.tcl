# ============================================================================
# eco2_finish.tcl
# Timing, antennas and views of the read-response ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set eco_def $layout_dir/final.def
require_file $eco_def
require_file $layout_dir/eco2_nets.txt
require_file $layout_dir/eco2_spares.tsv

load_libraries modes_corners
read_def $eco_def
set ::clock_tree_built 1
load_timing
set rc_rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]

# ============================================================================
# Slack after the change
# ============================================================================

# The ECO may not leave a miss: no repair follows it, since repair would
# add or resize cells.
extract_parasitics -for_timing -ext_model_file $rc_rules

set handle [open $layout_dir/eco2_nets.txt]
set touched_names [split [string trim [read $handle]] "\n"]
close $handle

proc path_slack {pins delay scene} {
  set paths [find_timing_paths -through $pins -path_delay $delay -scene $scene]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set handle [open $report_dir/eco2_slack_after.txt w]
puts $handle [format "%-34s %9s %9s %9s %9s" net "setup ss" "setup ff" "hold ff" "hold ss"]
foreach name $touched_names {
  set pins [get_pins -quiet -of_objects [get_nets $name]]
  if {[llength $pins] == 0} {
    puts $handle [format "%-34s %9s %9s %9s %9s" $name - - - -]
    continue
  }
  puts $handle [format "%-34s %9s %9s %9s %9s" $name [path_slack $pins max func_slow] [path_slack $pins max func_fast] \
    [path_slack $pins min func_fast] [path_slack $pins min func_slow]]
}
close $handle
puts "eco2: slack of [llength $touched_names] touched nets after the change in eco2_slack_after.txt"

# the spares that the edit stage took, and the base's group count
set handle [open $layout_dir/eco2_spares.tsv]
set taken {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line key value
  if {$key eq "groups"} {
    set planned $value
  } else {
    lappend taken $value
  }
}
close $handle
report_stage_timing eco2 [list $taken $planned]

set misses {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scene $scene]
    if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 0} {
      lappend misses "$delay $scene [format %.3f [get_property [lindex $paths 0] slack]]"
    }
  }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] \
                           capacitance [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count]] {
  if {$count > 0} {
    lappend misses "$kind $count"
  }
}
puts "eco2: misses after the change: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"

# ============================================================================
# Antennas
# ============================================================================

set antenna_count [check_antennas -report_file $report_dir/eco2_antennas.txt]
puts "eco2: antenna violations $antenna_count"

if {[llength $misses] > 0 || $antenna_count > 0} {
  puts stderr "ERROR: eco2: the change leaves [llength $misses] timing misses and $antenna_count antenna violations"
  exit 1
}

# ============================================================================
# Views
# ============================================================================

write_db $layout_dir/final.odb
write_verilog $layout_dir/final.v
puts "saved $layout_dir/final.odb and final.v"
