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
max_delay_ns = 10.0                    # crossings, reset inputs and scan ports

# 100 MHz grade for 10 MHz channels, 8.75 core cycles a sample as at 80 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name           = "clk_sample"
modes          = ["func"]
period_ns      = 21.875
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
input_ns = [0.0, 9.84]
driver   = "sky130_fd_sc_hd__buf_4"
load_ff  = 10

# FFT out and in, north
[[timing.port]]
name      = "fft_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# demapper, east
[[timing.port]]
name      = "dmp_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# configuration and status, south: the far side of the chip, so the flight
# time and this delay stay as at 80 MHz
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

# Outline of the twelve-macro block fixed at the RTL freeze of release
# 3.0: 48% starting utilization and 1.25:1, die 3,064.98 x 2,458.88 um
# (7,536,418.02 um2), by specification section 6.1
[[goal]]
figure = "die_area_um2"
max    = 7536419
