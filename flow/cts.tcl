# =============================================================================
# cts.tcl
# Clock trees, SRAM clock pins and timing repair
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 3_place
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own and clocks them well ahead
# of the registers, which costs hold buffers on every SRAM input. Their clock
# pins are taken off here and joined to the register tree once it is built.
# First clock gate or port behind a net, through buffers
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return NULL
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm $net [net_source $net]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

# The root is clk at the middle of the north edge. Trunk nets route on M6 and
# M7 (set_routing_layers -clock), and the estimate prices clock wires there.
# LVT buffers keep the insertion delay inside 350 ps at SS.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

clock_tree_synthesis \
  -root_buf           BUFx16f_ASAP7_75t_L \
  -buf_list           $clock_buffers \
  -sink_clustering_size 24 \
  -max_skew           30

# -----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# -----------------------------------------------------------------------------

# Each SRAM clock pin joins the net that feeds the nearest last buffer of the
# ungated tree (the buffers that drive clock gates and registers). The SRAM
# is then clocked one buffer and one gate ahead of its registers, which
# covers the 50 ps hold of its inputs without padding every write bit.
proc passes_gate {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return 0
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A unit clock gate feeds other gates. The buffers in front of it sit high
# in the tree, so they are no model for an SRAM clock.
proc feeds_gate {gate} {
  set nets [list [[output_iterm $gate] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[string match BUF* $master]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return 0
}

set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [feeds_gate $inst]} {
    lappend unit_gates $inst
  }
}
puts "cts: [llength $unit_gates] unit clock gates"

set last_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [output_iterm $inst]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|ICG)} [$master getName]]
        && [lsearch -exact $unit_gates [$iterm getInst]] < 0} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend last_buffers $inst [net_source [[input_iterm $inst] getNet]]
  }
}

foreach entry $macro_clocks {
  lassign $entry iterm old_net source
  set macro [$iterm getInst]
  set pin   [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set best {}
  foreach {inst buffer_source} $last_buffers {
    if {$buffer_source ne $source} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "no ungated clock buffer for [$macro getName]"
  }
  set model [lindex $best 1]

  set feed [[input_iterm $model] getNet]
  $iterm connect $feed
  puts [format "cts: %-48s %-5s on %s, beside %s" [$macro getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$model getName]]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is in, so the
# SDC is read again with the tree flag set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew
report_clock_latency

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# A layout that must keep a floor of setup slack for a later stage sets
# SETUP_MARGIN.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
repair_timing -setup -setup_margin $setup_margin
# A layout may leave hold to the routed stages (HOLD_AFTER_ROUTE), whose
# parasitics are extracted rather than estimated.
if {![info exists ::env(HOLD_AFTER_ROUTE)]} {
  repair_timing -hold -hold_margin 10
}

# A hold buffer lands at the root of the net that it delays. Where that net
# spans both macro rows (REPAIR_AFTER_HOLD), its drive is repaired again.
if {[info exists ::env(REPAIR_AFTER_HOLD)]} {
  repair_design -slew_margin 10 -cap_margin 10
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $::env(LOG_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 1 > $::env(LOG_DIR)/4_cts_hold.rpt

save_stage 4_cts
