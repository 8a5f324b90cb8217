# ============================================================================
# unmatched.sdc
# Flow constraints with a budget on a port the block lacks
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints dcf_flow.sdc]

set_input_delay -clock clk_core -max 5.0 [get_ports fft_in_last]
