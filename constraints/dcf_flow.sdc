# ============================================================================
# dcf_flow.sdc
# Functional constraints for synthesis and layout
# ============================================================================

set dcf_mode       func
set dcf_test_ports free

source [file join [file dirname [info script]] dcf_common.sdc]
