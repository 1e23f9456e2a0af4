# ==============================================================================
# clarinet_srs_sram128.toml
# Single-macro 256x128 memories of the full-size outline
# ==============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
