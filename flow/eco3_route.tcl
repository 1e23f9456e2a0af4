# =============================================================================
# eco3_route.tcl
# Incremental routing of the downsized cells' nets on M2 to M4
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco3_timing.tcl

load_stage eco3_1_recover 1
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

set handle [open $::results/eco3_changed_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set changed_sorted [lsort $changed]

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Every changed net lay on M1 to M4 in release 1.2, so it routes there again
# and M5 to M9 with their vias keep their shapes. A net is marked for the
# incremental router by taking up its wires and joining one pin again. The
# cells kept their origins, so nothing is placed.
set_routing_layers -signal M2-M4 -clock M2-M4

global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco3: $name is no signal net"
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
puts "eco3: [llength $changed] nets routed again"
global_route -end_incremental

# The detailed router routes anew every net with wire above its top layer,
# so the other nets are held special around it.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact -sorted $changed_sorted [$net getName]] < 0} {
    $net setSpecial
    lappend held $net
  }
}
puts "eco3: [llength $held] nets held"

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M4 \
  -output_drc           $::env(LOG_DIR)/eco3_route_drc.rpt \
  -droute_end_iter      64

foreach net $held {
  $net clearSpecial
}

check_antennas -report_file $::env(LOG_DIR)/eco3_antennas.rpt

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco3_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/eco3_2_route.spef
}
# -----------------------------------------------------------------------------
# Floors on extracted wires
# -----------------------------------------------------------------------------

# The new wires also change their neighbours' coupling, which moved paths
# by about a picosecond in trials. A swapped cell whose paths fell below a
# floor takes its old flavour back, which needs no wire.
set slack_floor [env_or ECO3_SLACK_FLOOR 15.0]
set hold_floor  [env_or ECO3_HOLD_FLOOR 5.0]
set macro_floor [env_or ECO3_MACRO_FLOOR ""]

if {$macro_floor ne ""} {
  set cell_floors [dict create]
  set handle [open $::results/eco3_macro_floors.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set cell_floors [lindex $line 0] [lindex $line 1]
  }
  close $handle
}

proc read_changes {file_name} {
  set changes {}
  set handle [open $::results/$file_name]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lappend changes $line
    }
  }
  close $handle
  return $changes
}

set swaps   [read_changes eco3_swaps.txt]
set resizes [read_changes eco3_resizes.txt]

for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  set kept_swaps {}
  foreach swap $swaps {
    lassign $swap name old new
    set cell [get_cells $name]
    if {[cell_slack $cell max] < [cell_floor [get_name $cell]] || [cell_slack $cell min] < $hold_floor} {
      # A cell that was downsized too keeps its new drive, whose pins the
      # wires now reach, and takes back only its old flavour.
      regexp {_ASAP7_75t_(L|R|SL)$} $old -> old_flavor
      regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> base
      replace_cell $cell ${base}_ASAP7_75t_$old_flavor
      incr undone
    } else {
      lappend kept_swaps $swap
    }
  }
  set swaps $kept_swaps
  puts "eco3: routed check round $round, $undone swaps undone"
  if {$undone == 0} {
    break
  }
}

# A downsized cell below a floor keeps its drive, whose pins the wires now
# reach, and takes the next faster flavour (RVT, LVT, SLVT) instead.
set faster_flavors {R L SL}
set hastened 0
foreach resize $resizes {
  set cell [get_cells [lindex $resize 0]]
  while {[cell_slack $cell max] < [cell_floor [get_name $cell]] || [cell_slack $cell min] < $hold_floor} {
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> base flavor
    set next [lindex $faster_flavors [expr {[lsearch $faster_flavors $flavor] + 1}]]
    if {$next eq ""} {
      break
    }
    replace_cell $cell ${base}_ASAP7_75t_$next
    incr hastened
  }
}
puts "eco3: $hastened flavour steps on downsized cells below a floor"

set problems {}
foreach change [concat $swaps $resizes] {
  set cell [get_cells [lindex $change 0]]
  if {[cell_slack $cell max] < [cell_floor [get_name $cell]] || [cell_slack $cell min] < $hold_floor} {
    lappend problems "[lindex $change 0] below a floor"
  }
}
if {$macro_floor ne ""} {
  foreach miss [macro_floor_misses $::results/eco3_macro_pins.txt] {
    lappend problems "$miss below the macro floor"
  }
}
set after_counts [report_histogram routed [endpoint_slacks max]]
if {[lindex $after_counts 0] + [lindex $after_counts 1] > 0} {
  lappend problems "[expr {[lindex $after_counts 0] + [lindex $after_counts 1]}] endpoints under 15 ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set report [open $::results/eco3_swaps.txt w]
foreach swap $swaps {
  puts $report $swap
}
close $report
puts "eco3: [llength $swaps] swaps and [llength $resizes] resizes kept"

if {$problems ne ""} {
  puts "eco3: FAIL [join [lrange $problems 0 19] {; }]"
  exit 1
}
puts "eco3: PASS every changed cell at or above the floors on extracted wires"

save_stage eco3_2_route
save_stage 5_eco
