# ============================================================================
# report_endpoints.tcl
# Endpoint slacks of one stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env REPORT_STAGE 5_place]
set scene [setting_from_env REPORT_SCENE ""]
set delay [setting_from_env REPORT_DELAY max]
if {$scene eq ""} {
  load_stage $stage
} else {
  load_stage $stage modes_corners
}

# clocks propagate once the tree is built
if {$stage in {6_cts 7_grt 8_drt final}} {
  set ::clock_tree_built 1
}
load_timing

# parasitics of the stage
if {$stage in {8_drt final}} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {$stage eq "7_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out_file    [setting_from_env REPORT_FILE $report_dir/${stage}_endpoints.txt]
set slack_limit [setting_from_env REPORT_SLACK_MAX 0.5]

# Without a scene, every setup endpoint by group as the unit table reads it.
# With one, each endpoint of the scene and its worst slack, one a line.
if {$scene eq ""} {
  report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_limit > $out_file
} else {
  set handle [open $out_file w]
  foreach path_end [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $slack_limit] {
    puts $handle [format "%s %.4f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  close $handle
}
puts "endpoints of $stage: $out_file"
