# =============================================================================
# compact.mk
# Settings of the compact derivative
# =============================================================================

# Read by make in the derivative's tree (COMPACT=1) ahead of the defaults.
# Each setting below differs from release 1.0's flow, and the specification
# gives its reason (section 18).

# RTL: each 256x128 memory from two 256x64 halves
RTL_FILES    := $(filter-out rtl/srs_sram_256x128.sv,$(sort $(wildcard rtl/*.sv))) rtl/compact/srs_sram_256x128.sv
MACRO_CELLS  := fakeram_256x64 fakeram7_256x32 fakeregfile_32x46

# Floorplan: 500 rows, two macro rows and the pins of the plan
CORE_ROWS    := 500
MACRO_PLAN   := compact_plan

# Placement: spare groups as release 1.1's inventory, placed after the
# electrical repair with a 15 um reach
SPARE_GROUPS := repaired
SPARE_REACH  := 15

# Clock tree and routing: setup repair 20 ps above the target, as the grade,
# hold repaired only once the design is routed (run compact7: 1,548 fewer
# hold buffers, 0.06 mW less at full load), and drive repair after each hold
# repair, since the history write data span both macro rows
SETUP_MARGIN      := 20
HOLD_AFTER_ROUTE  := 1
REPAIR_AFTER_HOLD := 1

# Routed ECO: setup repaired again after the port balance, which moves trunk
# buffers (run compact4 fell from +41.7 to +13.8 ps there, under the
# recovery's 15 ps floor)
ECO_SETUP_REPAIR  := 1

# Layout ahead of the threshold recovery, which writes build/flow
COMPACT_LAYOUT := build/layout
ECO3_BASE_DB   := $(COMPACT_LAYOUT)/6_final.odb

# Recovery: release 1.3's floors, 65 ps kept on the macros' paths that have
# it before, and no pin taken over the 320 ps slew limit
ECO3_MACRO_FLOOR := 65
ECO3_MAX_SLEW    := 320

# Views: the derivative's limits for the datasheet's macro power, and the
# power breakdown fails above release 1.3's targets
VIEW_LIMITS      := signoff/clarinet_srs_compact.limits.toml
BREAKDOWN_LIMITS := --max-full-mw 19.01 --max-leakage-uw 440
