# ============================================================================
# unconstrained.sdc
# Flow constraints that lose the output budget of dmp_valid
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints dcf_flow.sdc]

# unset_output_delay is the timer's own command, not SDC
unset_output_delay -clock clk_core [get_ports dmp_valid]
