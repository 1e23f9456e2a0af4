# =============================================================================
# eco1_route.tcl
# Incremental routing, repair and fill for the history clear
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage eco1_2_place 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------

proc read_lines {file_name} {
  set handle [open $file_name]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# A session of edits routes again only the nets that it touched, so every
# changed net is touched inside one: its wires are taken up, and one pin is
# disconnected and joined again.
proc route_nets {nets} {
  global_route -start_incremental
  set touched 0
  foreach name [lsort -unique $nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
    incr touched
  }
  puts "eco: $touched nets routed again"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $::env(LOG_DIR)/eco1_route_drc.rpt \
    -droute_end_iter      64
}

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$name.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Release 1.0 cells are held in place and kept from repair; spare cells too.
proc hold_for_repair {held} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] || [string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $held
      if {[$inst getPlacementStatus] in {PLACED LOCKED}} {
        $inst setPlacementStatus [expr {$held ? "LOCKED" : "PLACED"}]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# Release 1.0 cells, fill aside, as the place stage found them
set base_cells {}
foreach name [read_lines $::results/eco1_base_cells.txt] {
  dict set base_cells $name 1
}

route_nets [read_lines $::results/eco1_changed_nets.txt]
read_extraction eco1_3_route_first

# -----------------------------------------------------------------------------
# Repair of the touched paths
# -----------------------------------------------------------------------------

# Only new cells may change, and new buffers take free sites. Repair runs
# only where a check misses, with no margin: a hold margin, as in the release
# 1.0 flow, pads release 1.0 paths that the change does not touch (2 ps put 17
# buffers on corner-turn and LS-estimate nets, and hold repair with nothing
# missing still put 3 on the first IFFT stage).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

hold_for_repair 1
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold
}
detailed_placement
hold_for_repair 0

set changed {}
set repairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr repairs
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed [$net getName]
    }
  }
}
puts "eco: $repairs cells added or resized by repair"
if {$changed ne {}} {
  route_nets $changed
}

check_antennas -report_file $::env(LOG_DIR)/eco1_antennas.rpt
check_placement -verbose
read_extraction eco1_3_route

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Release 1.0 fill goes back, by name and place, wherever no new cell took
# its sites; the finish stage fills the rest.
set taken {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set left_out {}
foreach line [read_lines $::results/eco1_fill.txt] {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$low < $x_max && $high > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend left_out $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored fill cells restored, [llength $left_out] left out under new cells"
set handle [open $::results/eco1_fill_removed.txt w]
puts $handle [join $left_out "\n"]
close $handle
global_connect

# The finish stage of the release 1.0 flow takes the routed database as 5_eco.
save_stage eco1_3_route
save_stage 5_eco
