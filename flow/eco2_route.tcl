# =============================================================================
# eco2_route.tcl
# Incremental routing of the spare-cell change on M1 to M4
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage eco2_1_netlist 1
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

proc read_lines {file_name} {
  set handle [open $file_name]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Every changed net lay on M1 to M4 in release 1.1, and its guides lie there
# again, so M5 to M9 and their vias keep release 1.1's shapes. A changed net is
# touched inside one session of edits: its wires are taken up, and one pin
# is disconnected and joined again. No cell is added, moved or resized, so
# timing is read and reported but not repaired.
set_routing_layers -signal M2-M4 -clock M2-M4

set changed [read_lines $::results/eco2_changed_nets.txt]
set changed_sorted [lsort $changed]
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco: $name is no signal net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
puts "eco: [llength $changed] nets routed again"
global_route -end_incremental

# The detailed router routes anew every net with wire above its top layer,
# so the nets that the change leaves alone are made special around it: the
# router then keeps their wires as they are, and the changed nets route on
# M2 to M4 alone.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact -sorted $changed_sorted [$net getName]] < 0} {
    $net setSpecial
    lappend held $net
  }
}
puts "eco: [llength $held] nets held"

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M4 \
  -output_drc           $::env(LOG_DIR)/eco2_route_drc.rpt \
  -droute_end_iter      64

foreach net $held {
  $net clearSpecial
}

check_antennas -report_file $::env(LOG_DIR)/eco2_antennas.rpt

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco2_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco2_2_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach pin {spare_06_flop_0/D spare_31_flop_0/D spare_31_flop_1/D} {
  report_checks -to [get_pins $pin] -path_delay min_max -digits 1 -fields {slew capacitance}
}
report_checks -through [get_pins spare_14_ao22/Y] -path_delay min_max -digits 1 -fields {slew capacitance}

# The finish stage of the release 1.0 flow takes the routed database as 5_eco.
save_stage eco2_2_route
save_stage 5_eco
