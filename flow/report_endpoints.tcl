# ============================================================================
# report_endpoints.tcl
# Setup endpoints of one stage by unit
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [setting_from_env REPORT_STAGE 5_place]
load_stage $stage
load_timing

if {[string match "*_cts" $stage] || [string match "*_route" $stage] || $stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
}
estimate_parasitics -placement

# every endpoint with its worst setup slack, one line each
set out_file [setting_from_env REPORT_FILE $report_dir/${stage}_endpoints.txt]
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.5 > $out_file

# worst full path into each unit
foreach unit [setting_from_env REPORT_UNITS ""] {
  report_checks -path_delay max -to [get_pins -quiet -hierarchical $unit/*] -fields {fanout} \
    -digits 3 >> $out_file.paths
}
