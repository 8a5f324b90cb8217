# ============================================================================
# dcf.toml
# Sign-off configuration of the dcf block
# ============================================================================

include = ["signoff/dcf.limits.toml", "signoff/dcf.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/dcf.v"
def   = "build/layout/final.def"
gds   = "build/layout/dcf.gds"

[power]
workload = "test=workload"
