# ============================================================================
# report_endpoints.tcl
# Setup endpoints of one stage by unit
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env REPORT_STAGE 5_place]
load_stage $stage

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

# every endpoint with its worst setup slack, one line each
set out_file    [setting_from_env REPORT_FILE $report_dir/${stage}_endpoints.txt]
set slack_limit [setting_from_env REPORT_SLACK_MAX 0.5]
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_limit > $out_file
