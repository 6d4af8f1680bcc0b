# ============================================================================
# spc.limits.toml  Samarium-SPC sign-off limits from the specification
# ============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 72000                      # ceiling, twice the planned 36,000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer        = "met4"          # signals on met1 to met4
top_supply_layer = "met5"          # met5 meets the chip's straps

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = ["s_axi_aclk"]
modes          = ["func"]
period_ns      = 24.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]                   # any other clock in functional mode
name           = "*"
modes          = ["func"]
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]                    # west stream from the FFT block
name     = ["in_*"]
modes    = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]                    # east stream to the image writer
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]                    # north control port
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 9.6]
output_ns = [0.0, 9.6]

[[timing.port]]                    # south test ports in functional mode
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                    # every port in scan shift
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                    # channel to the image writer
name    = ["out_*"]
load_ff = 25.0

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]                           # one 512-pixel line every 257 cycles
figure = "bench_line_cycles"
max    = 257

[[goal]]                           # first merged pixel after the final pass starts
figure = "bench_max_latency_cycles"
max    = 274

[[goal]]                           # outline about 1.6:1 at 42% utilization
figure = "die_area_um2"
max    = 3060000

[[goal]]                           # workload power at the typical corner
figure = "power_mw"
max    = 115.0
