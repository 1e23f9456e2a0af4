# ==============================================================================
# clarinet_srs_compact.limits.toml
# Sign-off limits of the Clarinet-SRS compact derivative
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Each 256x128 memory is built from two 256x64 macros that are read and
# written together, so each half takes half of the 3 mW of a 256x128.
[power.macro_mw]
fakeram_256x64    = 1.5
fakeram7_256x32   = 1.0
fakeregfile_32x46 = 0.8

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# West edge, front-end FFT
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

# East edge, report aggregator
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# North edge, configuration ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "m_axis_*"
load_ff = 10.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_region_cycles"
max    = 2048

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 65% starting utilization of the 17,936 um2 that release 1.0 placed at its
# floorplan: 500 rows, core 204.66 x 135.00 um, die 208.98 x 139.32 um, 1.5:1.
[[goal]]
figure = "die_area_um2"
max    = 29116
