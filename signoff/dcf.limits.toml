# ============================================================================
# dcf.limits.toml
# Sign-off limits of the dcf block
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 74000                          # ceiling, twice the planned 37,000

# ============================================================================
# Corners
# ============================================================================

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ============================================================================
# Power and routing
# ============================================================================

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ============================================================================
# Clocks
# ============================================================================

[timing]
max_delay_ns = 12.5                    # sample to core crossings and reset inputs

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "clk_sample"
modes          = ["func"]
period_ns      = 27.34
uncertainty_ns = [0.05, 0.8]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "clk_sample"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.8]

# ============================================================================
# Port budgets
# ============================================================================

# samples in, west
[[timing.port]]
name     = "smp_*"
modes    = ["func"]
input_ns = [0.0, 12.3]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# FFT out and in, north
[[timing.port]]
name      = "fft_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# demapper, east
[[timing.port]]
name      = "dmp_*"
modes     = ["func"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# configuration and status, south
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 6.9]
output_ns = [0.0, 6.9]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# clocks, resets and test ports
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ============================================================================
# Throughput and latency
# ============================================================================

[[goal]]
figure = "bench_max_cell_interval"
max    = 8.0

[[goal]]
figure = "bench_max_sample_interval"
max    = 8.0

[[goal]]
figure = "bench_max_cell_latency"
max    = 10

# ============================================================================
# Outline
# ============================================================================

# Ceiling for the outline of the twelve-macro block at 48% starting
# utilization and 1.25:1, with at most 520,000 um2 of cells at RTL freeze
# (core 3,055.32 x 2,445.28 um); the outline derived at freeze replaces it
[[goal]]
figure = "die_area_um2"
max    = 7590000
