# ============================================================================
# dcf_eco1.toml
# Sign-off configuration of ECO 1 on the released dcf layout
# ============================================================================

include  = ["signoff/dcf.limits.toml", "signoff/dcf.common.toml"]
name     = "dcf-eco1"
design   = "build/eco/design.json"
patience = 3

# The synthesized netlist is that of the patched RTL, which the ECO netlist
# is proved equal to. The layout is the released one with the ECO applied.
[files]
synth = "build/eco/synth/dcf.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/dcf.gds"

# The workload run of the patched bench reads its cases from the copy.
[power]
workload = "+test=workload +cases=build/eco/source/tests/cases"

# ============================================================================
# Frozen start
# ============================================================================

# No register is added, so the clock tree is kept as well. The released
# gates of the configuration unit that fed only the changed registers are
# taken out as dead logic: the unit's synthesized gates, named u_cfg._N_,
# and the layout's buffers between them, named u_cfg.rebufferN. No start
# cell may move, which cells_moved below holds to 0.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the frequency-offset read-back to the released layout of release 1.0"
except = ["u_cfg._*_", "u_cfg.rebuffer*"]

# ============================================================================
# Goals of the ECO
# ============================================================================

# Derived in section 9.4 of the specification: the cone cells of the patched
# netlist and the gates they replace, with room for a repair round.
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_removed"
max    = 132

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 800
