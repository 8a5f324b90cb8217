# ============================================================================
# check_sram_inputs.tcl
# SRAM input pins against the upper-layer wire limit
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_inputs.tcl]

set stage [setting_from_env CHECK_STAGE final]
load_stage $stage

set pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr pins [llength [$inst getITerms]]
  }
}
if {$pins == 0} {
  puts "FAIL  sram inputs: no SRAM pin in $stage"
  exit 1
}

set long_inputs [long_sram_inputs]
foreach iterm [lrange $long_inputs 0 4] {
  set length [sram_pin_wire $iterm]
  puts [format "  %s/%s: met3 %.1f um, met4 %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [dict get $length met3] [dict get $length met4]]
}
if {[llength $long_inputs] > 0} {
  puts "FAIL  sram inputs: [llength $long_inputs] pins in $stage with more than $sram_input_wire_limit um of met3 or met4"
  exit 1
}
puts "PASS  sram inputs: no pin in $stage with more than $sram_input_wire_limit um of met3 or met4"
