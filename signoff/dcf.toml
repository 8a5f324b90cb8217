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

# the workload run of the 100 MHz cases, at the periods of design.json
[power]
workload = "test=workload,cases=grade_100"

# The macro port clock checker is bound inside the block, which the bench of
# design.json must not do, so it runs in a bench of its own on the run that
# reaches every pilot store.
[[extra_bench]]
top      = "dcf_tb"
files    = ["tb/dcf_tb.sv", "tb/dcf_port_clocks.sv"]
plusargs = ["+test=band_edge +cases=tests/cases/grade_100 +port_clocks=12"]

# The runs of a frame configuration that a sample reset leaves behind, of a
# P1 cut by a sample reset and of a 1K frame behind an 8K void symbol, which
# the twelve runs of design.json cannot take, so that mutants and coverage see
# them too.
[[extra_bench]]
top      = "dcf_tb"
files    = ["tb/dcf_tb.sv"]
plusargs = ["+test=cfg_alias +cases=tests/cases/grade_100", "+test=p1_cut +cases=tests/cases/grade_100",
            "+test=p1_cut_inside +cases=tests/cases/grade_100", "+test=void_1k +cases=tests/cases/grade_100",
            "+test=kept_void +cases=tests/cases/grade_100", "+test=kept_void_fast +cases=tests/cases/grade_100"]

# ============================================================================
# Goals
# ============================================================================

# power of the workload run at tt at 100 MHz: release 3.0's 20.92 mW of
# dynamic power scaled to 26.15 mW, the fixed 60 mW of the macros, about
# 2 mW for the pipeline registers, their clock and the upsized logic, and
# 0.85 mW of margin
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

# a macro port gate enabled by the select alone, with no trailing edge
[[fault]]
patch = "tests/cases/faults/select_only_gate.patch"
fails = "bench"

# a macro port gate held open, a fault that costs only power
[[fault]]
patch = "tests/cases/faults/open_gate.patch"
fails = "bench"

# the same faults in the 256x32 wrapper of the third pilot stores
[[fault]]
patch = "tests/cases/faults/select_only_gate_256x32.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/open_gate_256x32.patch"
fails = "bench"

# a read-issued register stuck at 1, which holds a read gate open
[[fault]]
patch = "tests/cases/faults/read_issued_stuck.patch"
fails = "bench"

# 8K pilots with the reference from carrier 0, which the 8K PP1 frame of the
# band_edge run shows
[[fault]]
patch = "tests/cases/faults/reference_start_all_ones.patch"
fails = "bench"
