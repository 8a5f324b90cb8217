# ============================================================================
# dcf_shift.sdc
# Scan shift mode constraints for sign-off
# ============================================================================

set dcf_mode       shift
set dcf_test_ports held

source [file join [file dirname [info script]] dcf_common.sdc]
