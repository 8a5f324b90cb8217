# ============================================================================
# dcf_func.sdc
# Functional mode constraints for sign-off
# ============================================================================

set dcf_mode       func
set dcf_test_ports held

source [file join [file dirname [info script]] dcf_common.sdc]
