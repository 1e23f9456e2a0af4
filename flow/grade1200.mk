# =============================================================================
# grade1200.mk
# Flow settings of the 1.2 GHz grade
# =============================================================================

# Read by make in the grade's tree (GRADE=1200). Each setting below differs
# from release 1.0's flow, and the specification gives its reason (section
# 17.4). Synthesis takes the grade's clock from the patched constraints.

# Floorplan: every signal pin as release 1.3 places it, so that the grade
# shares its LEF
PIN_DEF      := build/release1_3/6_final.def

# Placement: spare groups as release 1.1's inventory, placed by this flow
SPARE_GROUPS := 1

# Clock tree and routing: setup repair 20 ps above the target, 5 ps over the
# 15 ps floor that the threshold recovery keeps at SS
SETUP_MARGIN := 20

# Layout ahead of the threshold recovery, which writes build/flow
GRADE_LAYOUT := build/layout

# Recovery: release 1.3's stages start from the grade's own layout
ECO3_BASE_DB := $(GRADE_LAYOUT)/6_final.odb

# Views: the power breakdown fails above the grade's targets, standard-cell
# power at full load and TT (release 1.2's 19.60 mW scaled to 1.2 GHz) and
# leakage at SS (release 1.2's)
BREAKDOWN_LIMITS := --max-full-mw 22.1 --max-leakage-uw 733
