# ==============================================================================
# clarinet_srs.toml
# Sign-off configuration of clarinet_srs
# ==============================================================================

include = ["signoff/clarinet_srs.limits.toml", "signoff/clarinet_srs_block.toml",
           "signoff/clarinet_srs_sram128.toml"]
design  = "design.json"

# About 45,000 cells. The proofs that replace power-saving mutants (clock-gate
# enables, write enables) did not finish at 3 times the default time, so each
# tool gets 12 times its default.
patience = 12

[files]
synth = "build/synth/clarinet_srs.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
