# ==============================================================================
# clarinet_srs_block.toml
# Macros, modes, ports and crossings of clarinet_srs
# ==============================================================================

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The 256x128 memories are in each product's own file.

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/clarinet_srs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clarinet_srs_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets outside the specification's
# ------------------------------------------------------------------------------

# Scan ports have 40% of their chain's clock period outside the block, in
# either mode.
[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In shift the functional ports keep their functional delays.
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_commit.req*", "u_ring.u_snapshot.req*", "u_ring.u_base_seq.req*"]
reason = "ring-to-compute requests of the commit, snapshot and base-sequence handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.commit_ack*", "u_config.snap_ack*", "u_config.bseq_ack*"]
reason = "compute-to-ring acknowledges of the three handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.map_entry*", "u_ring.hop_entry*", "u_ring.shadow_sb_shift*", "u_ring.shadow_wb_shift*", "u_ring.bseq_addr*", "u_ring.bseq_data*"]
reason = "shadow configuration and base-sequence word, held while their request is high and read after it is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snap_counters*"]
reason = "snapshot counters, held while the acknowledge is high and taken after it is synchronized"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are put in after the floorplan"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
