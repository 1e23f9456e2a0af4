# =============================================================================
# route.tcl
# Global and detailed routing
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 4_cts 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Signals stay on M2 to M7; M8 and M9 belong to the grid.
set_global_routing_layer_adjustment M2-M7 0.25
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $::env(LOG_DIR)/5_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair on the routes' parasitics, then route the changed nets again
# A layout that must keep a floor of setup slack for a later stage sets
# SETUP_MARGIN.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 5
if {[info exists ::env(REPAIR_AFTER_HOLD)]} {
  repair_design -slew_margin 10 -cap_margin 10
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $::env(LOG_DIR)/5_route_drc.rpt \
  -droute_end_iter      64

check_antennas -report_file $::env(LOG_DIR)/5_route_antennas.rpt

save_stage 5_route
