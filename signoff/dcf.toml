# ============================================================================
# dcf.toml
# Sign-off configuration of the dcf block
# ============================================================================

include = "signoff/dcf.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/dcf.v"
def   = "build/layout/final.def"
gds   = "build/layout/dcf.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dcf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcf_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
