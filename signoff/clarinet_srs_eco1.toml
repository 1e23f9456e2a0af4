# ==============================================================================
# clarinet_srs_eco1.toml
# Sign-off configuration of release 1.1, the history-clear ECO
# ==============================================================================

# Run from the patched tree build/eco1, where rtl/, tb/ and model/ carry the
# change and build/release1_0 is the release 1.0 layout.
include = ["signoff/clarinet_srs.limits.toml", "signoff/clarinet_srs_block.toml",
           "signoff/clarinet_srs_sram128.toml"]
design  = "design.json"

# As for release 1.0, each tool gets 12 times its default.
patience = 12

[files]
synth = "build/synth/clarinet_srs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.0 layout
# ------------------------------------------------------------------------------

# New cells take free sites, the fill of release 1.0 giving way to them, so no
# release 1.0 cell moves. The spare groups (spare_*), with inputs tied low and
# outputs open, draw no structure finding and need no [[allow]] entry.
[frozen]
start = "build/release1_0/6_final.def"
keep  = ["ports", "placement", "pins", "pin_order", "outline"]
