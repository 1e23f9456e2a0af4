# ==============================================================================
# clarinet_srs_1200.toml
# Sign-off configuration of the 1.2 GHz grade
# ==============================================================================

# Run from the grade's tree build/grade1200, which carries release 1.2's
# function, and where build/release1_3 is the release 1.3 layout.
include = ["signoff/clarinet_srs_1200.limits.toml", "signoff/clarinet_srs_block.toml",
           "signoff/clarinet_srs_sram128.toml"]
design  = "design.json"

# As for the releases at 1.0625 GHz, each tool gets 12 times its default.
patience = 12

[files]
synth = "build/synth/clarinet_srs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Crossing of the configuration-active bit
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_active*"]
reason = "configuration-active register of the compute domain, read in the ring domain through a two-flop synchronizer"

# ------------------------------------------------------------------------------
# Drop-in for release 1.3
# ------------------------------------------------------------------------------

# A new layout in release 1.3's place: the outline, ports, pin places and pin
# order stay, and everything inside may change.
[frozen]
start = "build/release1_3/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]
