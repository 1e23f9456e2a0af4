# ==============================================================================
# clarinet_srs_1200.limits.toml
# Sign-off limits of the Clarinet-SRS 1.2 GHz speed grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128   = 3.0
fakeram7_256x32   = 1.0
fakeregfile_32x46 = 0.8

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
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

# Release 1.0's outline, frozen at RTL freeze (230.04 x 153.36 um, 1.5:1,
# 53% starting utilization), kept so that the grade shares its LEF.
[[goal]]
figure = "die_area_um2"
max    = 35279
