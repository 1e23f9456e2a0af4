# ==============================================================================
# clarinet_srs_eco2.toml
# Sign-off configuration of release 1.2, the metal-only ECO
# ==============================================================================

# Run from the patched tree build/eco2, where rtl/, tb/ and model/ carry both
# changes and build/release1_1 is the release 1.1 layout.
include = ["signoff/clarinet_srs.limits.toml", "signoff/clarinet_srs_block.toml",
           "signoff/clarinet_srs_sram128.toml"]
design  = "design.json"

# As for releases 1.0 and 1.1, each tool gets 12 times its default.
patience = 12

[files]
synth = "build/synth/clarinet_srs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Crossing of the configuration-active bit
# ------------------------------------------------------------------------------

# spare_06_flop_0 holds u_config.cfg_active, and spare_31_flop_0 and
# spare_31_flop_1 are the two stages of u_ring.u_active_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["spare_06_flop_0"]
reason = "configuration-active register of the compute domain, read in the ring domain through a two-flop synchronizer"

# ------------------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------------------

# A metal-only change: release 1.1's spare cells are rewired, and no cell,
# fill included, is added, removed, moved or resized. The changed nets route
# on M1 to M4, so M5 to M9 and the vias above M4 keep release 1.1's shapes.
[frozen]
start  = "build/release1_1/6_final.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
