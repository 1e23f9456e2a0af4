# ==============================================================================
# clarinet_srs_eco3.toml
# Sign-off configuration of release 1.3, the power recovery
# ==============================================================================

# Run from the patched tree build/eco3, which carries release 1.2's function,
# and where build/release1_2 is the release 1.2 layout.
include = ["signoff/clarinet_srs.limits.toml", "signoff/clarinet_srs_block.toml",
           "signoff/clarinet_srs_sram128.toml"]
design  = "design.json"

# As for the earlier releases, each tool gets 12 times its default.
patience = 12

[files]
synth = "build/synth/clarinet_srs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Crossing of the configuration-active bit
# ------------------------------------------------------------------------------

# As in release 1.2: spare_06_flop_0 holds u_config.cfg_active, and
# spare_31_flop_0 and spare_31_flop_1 are the two stages of
# u_ring.u_active_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_06_flop_0"]
reason = "configuration-active register of the compute domain, read in the ring domain through a two-flop synchronizer"

# ------------------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------------------

# Cells change flavour or drive in place, and nothing is added, removed or
# moved. The downsized cells' nets route on M1 to M4, so M5 to M9 and the
# vias above M4 keep release 1.2's shapes.
[frozen]
start  = "build/release1_2/6_final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
