# ============================================================================
# dcf_eco2.toml
# Sign-off configuration of ECO 2 on the base layout
# ============================================================================

include  = "signoff/dcf.limits.toml"
name     = "dcf-eco2"
design   = "build/eco/design.json"
patience = 3

# The synthesized netlist is that of the patched RTL, which the ECO netlist
# is proved equal to. The layout is the base layout with the ECO applied.
[files]
synth = "build/eco/synth/dcf.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/dcf.gds"

# The runs of the patched bench read their cases from the copy, so the
# workload is named by its plusargs.
[power]
workload = "+test=workload +cases=build/eco/source/tests/cases/grade_100"

# the macro port clock checker on the run that reaches every pilot store
[[extra_bench]]
top      = "dcf_tb"
files    = ["build/eco/source/tb/dcf_tb.sv", "build/eco/source/tb/dcf_port_clocks.sv"]
plusargs = ["+test=band_edge +cases=build/eco/source/tests/cases/grade_100 +port_clocks=12"]

# ============================================================================
# Frozen start and goals of the ECO
# ============================================================================

# The change rewires spare gates of the base and nothing else, so every
# cell of the base keeps its master and place, fill included, and met4, met5
# and the vias that reach them keep their shapes. No spare flip-flop is
# taken, so the clock tree keeps its sinks and nothing is listed under
# except.
[frozen]
start  = "build/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met4", "met5", "via3", "via4"]
reason = "ECO 2 answers reads of addresses 8 to 15 by rewiring eight spare gates of the base on met1 to met3"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 13 base nets that the spares read or drive, 5 new nets between spares and
# the tie nets of the groups whose spares are taken (up to 8), with room for
# a hold buffer or a diode
[[goal]]
figure = "nets_rerouted"
max    = 30

# the base's power goal, which the change of eight gates on the
# configuration path leaves unchanged
[[goal]]
figure = "power_mw"
max    = 89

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

# The layout reads run-time copies of the kit's LEF files with a gate area of
# 0.06 um2 on each input pin, so that the antenna check counts those gates.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/kit/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the typical view limits the slew at these pins to 0.04 ns, which no cell of the kit meets at any load; they are held to the 1.5 ns of the constraints"

# ============================================================================
# Crossings
# ============================================================================

# Gray pointers, drop flags and reset handshake of the sample FIFOs, each bit
# through a two-stage synchronizer in the other clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_a.write_gray", "u_fifo_b.write_gray", "u_fifo_a.read_gray", "u_fifo_b.read_gray",
          "u_fifo_a.dropped", "u_fifo_b.dropped",
          "u_fifo_a.g_leader.write_down", "u_fifo_a.read_up", "u_fifo_a.g_leader.core_up"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, a sticky flag, and the three levels of the FIFO reset handshake, each of which changes only after the other side has answered"

# FIFO words read in the core clock
[[crossing]]
scheme = "qualified"
from   = ["u_fifo_a.g_entry[*].word", "u_fifo_b.g_entry[*].word"]
reason = "an entry is read only once the synchronized write pointer has passed it, two core edges after it was written"

# Reset ports into their synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sample_n"]
to     = ["u_rst_core.first_stage", "u_rst_core.second_stage", "u_rst_sample.first_stage", "u_rst_sample.second_stage"]
modes  = ["func"]
reason = "each reset is asserted at once and released through a two-stage synchronizer in its own clock"

# Resets in scan shift
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_sample_n"]
modes  = ["shift"]
reason = "test_mode takes each reset port straight to its registers, and the tester holds both resets inactive while the chains shift"

# ============================================================================
# Scan
# ============================================================================

# Each chain that passes from one clock to the other does so through a
# lock-up latch, which the layout adds with the chains.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches between the clock domains of a scan chain, transparent while the launching clock is low"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# ============================================================================
# Faults
# ============================================================================

# The faults of the base patch rtl/, which the patched copy is made from, so
# each one remakes the copy before the bench runs.
[[fault]]
patch = "tests/cases/faults/select_only_gate.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/open_gate.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/select_only_gate_256x32.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/open_gate_256x32.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/read_issued_stuck.patch"
build = "make eco-source"
fails = "bench"
