# =============================================================================
# place.tcl
# Global placement, scan stitching, repair and legal placement
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage 2_floorplan
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------

# A quick wire-length placement gives the flops places to stitch by. The
# chains then join the nets that the timed placement below weighs.
set density 0.60
global_placement -density $density -skip_io
stitch_scan_chains $results/3_place.chains

# -----------------------------------------------------------------------------
# Timed placement
# -----------------------------------------------------------------------------

global_placement -density $density -timing_driven -routability_driven -skip_initial_place

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# A layout that carries spare groups (SPARE_GROUPS) places them as release
# 1.1's inventory was placed: 5 um bins, 20 um reach unless SPARE_REACH (um)
# says otherwise. They join no scan chain, since the chains are stitched
# above, and their tie nets are kept out of repair, so that each group's
# inputs stay on its own tie cell. With SPARE_GROUPS=repaired they are
# placed after the electrical repair, so that they also reach the port and
# repair buffers.
if {[info exists ::env(SPARE_GROUPS)]} {
  source $::env(FLOW_DIR)/spares.tcl
}

proc place_spare_groups {} {
  set bin   5000
  set reach [expr {[info exists ::env(SPARE_REACH)] ? round($::env(SPARE_REACH) * 1000) : 20000}]
  set ::spare_groups [add_spare_groups $::block [spare_places $::block $bin $reach] $bin]
  global_connect
  for {set group 0} {$group < $::spare_groups} {incr group} {
    [$::block findNet [format "spare_%02d_low" $group]] setDoNotTouch 1
  }
  puts "place: $::spare_groups spare groups of [expr {[llength $::spare_group] / 2}] cells"
}

if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "repaired"} {
  place_spare_groups
}

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate; repair builds its tree
# along with the slew and load repair of the other nets.
# Every port that switches gets a buffer of its own beside its pin, so the
# block's pin capacitance and drive do not depend on the logic behind it.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set scan_en_net [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_en_net getITerms]] pins after repair"

if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) eq "repaired"} {
  place_spare_groups
}

detailed_placement

# Legal spare groups are held where they are, since nothing pulls them
# towards the logic that they serve.
if {[info exists ::env(SPARE_GROUPS)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

improve_placement
check_placement -verbose

if {[info exists ::env(SPARE_GROUPS)]} {
  puts [format "place: every logic cell within %.1f um of a spare group" \
    [expr {[spare_reach $block $spare_groups] / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $::env(LOG_DIR)/3_place_paths.rpt

# Worst path into each unit, by the units' instance names
set units {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    dict set units $unit 1
  }
}
foreach unit [lsort [dict keys $units]] {
  puts "worst path into $unit"
  report_checks -path_delay max -to [get_cells $unit.*] -group_path_count 1 -format end
}

save_stage 3_place
