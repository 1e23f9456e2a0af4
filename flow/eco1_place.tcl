# =============================================================================
# eco1_place.tcl
# Placement, clock, scan and spares for the history clear
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage eco1_1_netlist 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Release 1.0 cells
# -----------------------------------------------------------------------------

# Every cell that the database already places is held where it is. New cells
# are the unplaced ones.
set base_cells {}
set new_cells  {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set base_cells [$inst getName] [$inst getPlacementStatus]
  } else {
    lappend new_cells $inst
  }
}

proc hold_base_cells {} {
  foreach name [dict keys $::base_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_base_cells {} {
  dict for {name status} $::base_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# Fill is taken out so that new cells find free sites, and put back where it
# stays clear of them at the end of the routing stage.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict unset base_cells [$inst getName]
  }
}
set fill_file [open $::results/eco1_fill.txt w]
puts $fill_file [join $fill_cells "\n"]
close $fill_file
remove_fillers
puts "eco: [llength $fill_cells] fill cells taken out, [llength $new_cells] new cells"

set base_file [open $::results/eco1_base_cells.txt w]
puts $base_file [join [dict keys $base_cells] "\n"]
close $base_file

# -----------------------------------------------------------------------------
# First places
# -----------------------------------------------------------------------------

# A new cell starts at the mean place of the pins that it shares a net with.
# Nets of more than 16 pins (clock, reset, scan enable and the clear's own
# enables) are left out, so that gates sit at the SRAM pins that they drive;
# cells on such nets alone, the enables' inverters, are placed last, from all
# their nets.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::estimate $inst]} {
    return [dict get $::estimate $inst]
  }
  if {![$inst isPlaced]} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

set estimate {}
for {set pass 0} {$pass < 6} {incr pass} {
  set pin_limit [expr {$pass < 4 ? 16 : 1000}]
  foreach inst $new_cells {
    if {$pass >= 4 && [dict exists $estimate $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $pin_limit} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set place [pin_place $other]
        if {$place ne {}} {
          lassign $place x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set estimate $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $new_cells {
  if {![dict exists $estimate $inst]} {
    error "eco: no place found for [$inst getName]"
  }
  $inst setLocation {*}[dict get $estimate $inst]
  $inst setPlacementStatus PLACED
}

hold_base_cells
detailed_placement
release_base_cells

# -----------------------------------------------------------------------------
# Clock, reset and scan enable taps
# -----------------------------------------------------------------------------

# The netlist stage joined the new flops to the roots of the history clock,
# the reset and scan enable. Each pin moves to the copy of its net, behind
# buffers or inverter pairs, whose driver is nearest. A clock or scan-enable pin takes a
# net that already drives that pin of other flops, so that it hangs at a leaf
# of the clock tree, or behind the hold buffers of the scan-enable tree.
proc buffered_copies {net} {
  set copies {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {$queue ne {}} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    if {!$inverted} {
      lappend copies $current
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|HB|INV|CKINV)} $master]} {
        continue
      }
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $seen $out]} {
        dict set seen $out 1
        lappend queue [list $out [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  return $copies
}

proc drives_flops {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc nearest_copy {copies iterm leaf_only} {
  lassign [[$iterm getInst] getLocation] x y
  set pin [[$iterm getMTerm] getName]
  set best ""
  set best_distance 0
  foreach net $copies {
    if {$leaf_only && ($net eq [lindex $copies 0] || ![drives_flops $net $pin])} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set changed_nets {}

proc move_taps {root_net leaf_only} {
  set copies [buffered_copies $root_net]
  set moved 0
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![string match eco1_* [$inst getName]] && ![string match *clear_* [$inst getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set target [nearest_copy $copies $iterm $leaf_only]
    if {$target ne "" && $target ne $root_net} {
      $iterm disconnect
      $iterm connect $target
      lappend ::changed_nets [$target getName]
      incr moved
    }
  }
  lappend ::changed_nets [$root_net getName]
  puts "eco: $moved pins moved from [$root_net getName] to nearer copies"
}

set gate       [$block findInst u_back_end.u_history_clock_gate.u_cell]
set reset_sync [$block findInst {u_reset_sync.stage2_n$_DFF_P_}]
move_taps [[$gate findITerm GCLK] getNet] 1
move_taps [[$reset_sync findITerm QN] getNet] 0
move_taps [[$block findBTerm scan_en] getNet] 1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The new flops join the compute chain at the history flop nearest to them,
# in nearest-neighbour order, ahead of that flop. The chain grows by nine.
set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {inst place} {
  lassign [$inst getLocation] x y
  lassign $place px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

lassign [centre $new_flops] centre_x centre_y
set join_flop ""
foreach inst [$block getInsts] {
  if {![string match "u_back_end.u_history.*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set source [[$inst findITerm SI] getNet]
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || ![string match SDFH* [$driver getName]]} {
    continue
  }
  if {$join_flop eq "" || [distance $inst [list $centre_x $centre_y]] < [distance $join_flop [list $centre_x $centre_y]]} {
    set join_flop $inst
  }
}
puts "eco: new flops join the chain ahead of [$join_flop getName]"

set order {}
set place [$join_flop getLocation]
set left $new_flops
while {$left ne {}} {
  set next [lindex $left 0]
  foreach inst $left {
    if {[distance $inst $place] < [distance $next $place]} {
      set next $inst
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  set place [$next getLocation]
}
set order [lreverse $order]

set source [[$join_flop findITerm SI] getNet]
lappend changed_nets [$source getName]
foreach inst $order {
  set iterm [$inst findITerm SI]
  lappend changed_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $source
  set source [[$inst findITerm QN] getNet]
  lappend changed_nets [$source getName]
}
[$join_flop findITerm SI] disconnect
[$join_flop findITerm SI] connect $source

# The chain table is traced again from each scan input. The next flop is the
# one whose scan input the net reaches, directly or through the buffers and
# inverter pairs that repair put on scan paths.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc trace_chain {port} {
  set flops {}
  set inst [next_scan_flop [[$::block findBTerm $port] getNet]]
  while {$inst ne "" && [llength $flops] < 20000} {
    lappend flops $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  return $flops
}

set chain_file [open $::results/3_place.chains w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [trace_chain "scan_in\[$chain\]"]
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  puts $chain_file "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts "eco: chain $chain [llength $flops] flops"
}
close $chain_file

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups of spare gates and scan flops for later metal-only fixes. Group
# places are chosen on a 5 um grid of logic-cell counts, each time where the
# most cells lie within 20 um that no group yet covers, until every cell is
# covered. Binning adds at most 3.5 um, so no logic cell is more than about
# 25 um from a group.
source $::env(FLOW_DIR)/spares.tcl
set spare_bin    5000
set spare_reach  20000

set spare_places [spare_places $block $spare_bin $spare_reach]
set group [add_spare_groups $block $spare_places $spare_bin]
puts "eco: [expr {$group * [llength $spare_group] / 2}] spare cells in $group groups"

hold_base_cells
detailed_placement
release_base_cells

set farthest [spare_reach $block $group]
puts [format "eco: every logic cell within %.1f um of a spare group" [expr {$farthest / 1000.0}]]

# -----------------------------------------------------------------------------
# Repair of the new nets
# -----------------------------------------------------------------------------

# Release 1.0 cells and nets are kept out of repair, so that buffers go only
# on the nets that the change made: the clear's enables fan out to about 160
# gates.
set base_nets {}
foreach net [$block getNets] {
  if {![string match eco1_* [$net getName]] && ![string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
    lappend base_nets $net
  }
}
foreach name [dict keys $base_cells] {
  [$block findInst $name] setDoNotTouch 1
}

estimate_parasitics -placement
repair_design

foreach net $base_nets {
  $net setDoNotTouch 0
}
foreach name [dict keys $base_cells] {
  [$block findInst $name] setDoNotTouch 0
}

hold_base_cells
detailed_placement
release_base_cells
check_placement -verbose

# Nets to be routed: every net of a new cell, and the nets whose pins moved
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets [$net getName]
    }
  }
}
puts "eco: $added cells added to release 1.0"
set changed_file [open $::results/eco1_changed_nets.txt w]
puts $changed_file [join [lsort -unique $changed_nets] "\n"]
close $changed_file

save_stage eco1_2_place
