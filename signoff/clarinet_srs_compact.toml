# ==============================================================================
# clarinet_srs_compact.toml
# Sign-off configuration of the compact derivative
# ==============================================================================

# Run from the derivative's tree build/compact, which carries release 1.2's
# function with each 256x128 memory built from two 256x64 halves.
include = ["signoff/clarinet_srs_compact.limits.toml", "signoff/clarinet_srs_block.toml"]
design  = "design.json"

# As for the other products, each tool gets 12 times its default.
patience = 12

[files]
synth = "build/synth/clarinet_srs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Memory halves
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Crossing of the configuration-active bit
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_active*"]
reason = "configuration-active register of the compute domain, read in the ring domain through a two-flop synchronizer"
