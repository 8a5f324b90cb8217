# ============================================================================
# spare_clock_open.tcl
# Placed block with one spare flip-flop clock left open
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

load_stage 5_place

# the tie net is dont_touch, so it is freed first
set block [ord::get_db_block]
[$block findNet spare_0_low] setDoNotTouch 0
[[$block findInst spare_0_flop] findITerm CLK] disconnect
puts "disconnected spare_0_flop/CLK"

write_db $::env(CASE_DIR)/5_place.odb
