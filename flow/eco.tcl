# =============================================================================
# eco.tcl
# Port clock balance and hold repair on the routed design
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 5_route 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------

# Each corner reads the extraction for itself, as sign-off does.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$name.spef
  }
}

# Takes up the wires of the changed nets and routes them again, with the
# other nets as they stand.
proc route_changes {nets} {
  set taken 0
  foreach name [lsort -unique $nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco: [llength [lsort -unique $nets]] nets changed, $taken with wires taken up"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $::env(LOG_DIR)/5_eco_drc.rpt \
    -droute_end_iter      64
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  return ""
}

proc clock_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return [get_cells -of_objects $other]
    }
  }
  return ""
}

proc db_inst {cell} {
  return [$::block findInst [get_full_name $cell]]
}

proc flop_clock_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    if {[regexp {^(SDFH|DFFH)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Flops that a data port reaches or that drive an output, scan_out included.
proc port_register_clock_pins {clock_name} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*)$} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    if {[get_name $cell] eq "" || ![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} {
      continue
    }
    set pin [pin_of $cell CLK]
    if {$pin ne "" && [get_name [get_property $pin clocks]] eq $clock_name} {
      dict set pins [get_full_name $cell] $pin
    }
  }
  return [dict values $pins]
}

# Sign-off averages the same pins (clock gates and macros left out), taking
# each halfway between its early and late arrival. The late arrival used here
# puts offsets about 7% further out, which errs on the safe side.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc report_port_spread {clock_name} {
  set mean [mean_arrival [flop_clock_pins $clock_name]]
  set low  0.0
  set high 0.0
  foreach pin [port_register_clock_pins $clock_name] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low  [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  puts [format "eco: port registers of %s from %+.1f to %+.1f ps of the mean %.1f ps at SS" \
    $clock_name $low $high $mean]
}

# Joins a clock pin to the net ahead of the buffer that drives it, if that
# brings the pin nearer the mean than it is by $offset. Returns the nets that
# changed.
proc skip_buffer {pin offset} {
  set buffer [clock_driver $pin]
  if {$buffer eq "" || ![string match BUF* [get_property $buffer ref_name]]} {
    return {}
  }
  set input [pin_of $buffer A]
  set gain  [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
  if {abs($offset - $gain) >= abs($offset) - 2.0} {
    return {}
  }
  set lower [get_full_name [get_nets -of_objects $pin]]
  set upper [get_full_name [get_nets -of_objects $input]]
  set iterm [[db_inst [get_cells -of_objects $pin]] findITerm [get_name $pin]]
  $iterm disconnect
  $iterm connect [$::block findNet $upper]
  return [list $lower $upper]
}

# -----------------------------------------------------------------------------
# Extracted wires
# -----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
read_extraction 5_eco_before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_port_spread clk

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 5% of the period (47 ps)
# of the mean clock arrival over all flops of its clock, the point that the
# port budgets count from, at every corner. The tree builder clusters sinks by
# place and balances gated branches coarsely, so port registers at the west
# edge, far from the root, and the scan chains' last flops, which drive
# scan_out, can come out 40 to 60 ps off. Early pins get a delay buffer, one
# for the pins of a net, placed amid them. Late pins, or the clock gate ahead
# of them, move to the net ahead of their buffer where that brings them
# nearer. This is done on extracted wires because the estimates before
# routing put the long clock wires to the edges 25 to 40 ps off.
set port_skew_limit 15.0
set delay_buffer    BUFx2_ASAP7_75t_L

global_route -start_incremental

# A weak buffer high in a branch makes the whole branch late: at the west
# edge one BUFx8 drove 28 leaf buffers with a 110 ps edge, which put its port
# registers 55 ps after the mean and its flops over the 350 ps insertion
# limit. Each buffer above a late port register or a late flop is tried at
# every clock buffer size, and the size that keeps the port registers nearest
# the mean, with every flop under the insertion target, stays.
set insertion_target 335.0
set buffer_sizes {
  BUFx8_ASAP7_75t_L
  BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L
}

set flops [flop_clock_pins clk]
set ports [port_register_clock_pins clk]

proc balance_cost {} {
  set mean   [mean_arrival $::flops]
  set spread 0.0
  foreach pin $::ports {
    set spread [expr {max($spread, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
  set latest 0.0
  foreach pin $::flops {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return [expr {$spread + 10.0 * max(0.0, $latest - $::insertion_target)}]
}

set mean    [mean_arrival $flops]
set targets {}
foreach pin $ports {
  if {[get_property $pin arrival_max_rise] - $mean > $port_skew_limit} {
    lappend targets $pin
  }
}
foreach pin $flops {
  if {[get_property $pin arrival_max_rise] > $insertion_target} {
    lappend targets $pin
  }
}
set candidates {}
foreach pin $targets {
  set cell [clock_driver $pin]
  while {$cell ne ""} {
    set ref [get_property $cell ref_name]
    if {[string match BUF* $ref]} {
      dict set candidates [get_full_name $cell] 1
      set cell [clock_driver [pin_of $cell A]]
    } elseif {[string match ICG* $ref]} {
      set cell [clock_driver [pin_of $cell CLK]]
    } else {
      break
    }
  }
}

set changed {}
set best [balance_cost]
puts [format "eco: %d tree buffers above late registers, cost %.1f ps" [dict size $candidates] $best]
foreach name [dict keys $candidates] {
  set cell [get_cells $name]
  set kept [get_property $cell ref_name]
  set chosen $kept
  foreach size $buffer_sizes {
    if {$size eq $kept} {
      continue
    }
    replace_cell $cell $size
    set cost [balance_cost]
    if {$cost < $best - 1.0} {
      set best   $cost
      set chosen $size
    }
  }
  replace_cell $cell $chosen
  if {$chosen ne $kept} {
    puts [format "eco: %s from %s to %s, cost %.1f ps" $name $kept $chosen $best]
    foreach pin [get_pins -of_objects $cell] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend changed [get_full_name $net]
      }
    }
  }
}

set mean    [mean_arrival $flops]
set early   {}
set late    {}
foreach pin $ports {
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$offset < -$port_skew_limit} {
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  } elseif {$offset > $port_skew_limit} {
    lappend late [list $pin $offset]
  }
}

set delays 0
dict for {net loads} $early {
  set x 0.0
  set y 0.0
  foreach pin $loads {
    lassign [[db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px / 1000.0 / [llength $loads]}]
    set y [expr {$y + $py / 1000.0 / [llength $loads]}]
  }
  set name port_delay_[incr delays]
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name
  lappend changed $net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
}

# A late pin behind a clock gate takes the gate with it.
set gates {}
set moves {}
foreach entry $late {
  lassign $entry pin offset
  set driver [clock_driver $pin]
  if {[string match ICG* [get_property $driver ref_name]]} {
    if {[dict exists $gates [get_full_name $driver]]} {
      continue
    }
    dict set gates [get_full_name $driver] 1
    set pin [pin_of $driver CLK]
  }
  set nets [skip_buffer $pin $offset]
  if {$nets ne {}} {
    lappend changed {*}$nets
    lappend moves [list $pin {*}$nets]
  }
}
puts "eco: [dict size $early] port clock nets delayed; of [llength $late] late port registers,\
  [llength $moves] clock pins moved up a buffer"

detailed_placement
route_changes $changed

# Port budgets count from the new mean arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_extraction 5_eco_balanced

# A moved register can hang at the far end of a long upper net. One whose
# clock slew came out over 45 ps at SS (about 35 ps at TT, where sign-off
# allows 60 at register clock pins) goes back to its own buffer. A moved
# clock gate keeps its place: it drives its registers with a fresh edge, and
# its own input stays inside the library's slew limit.
set clock_slew_limit 45.0
set changed {}
foreach move $moves {
  lassign $move pin lower upper
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $clock_slew_limit} {
    puts [format "eco: %s/%s back to %s, slew %.1f ps" [get_full_name $cell] [get_name $pin] $lower $slew]
    set iterm [[db_inst $cell] findITerm [get_name $pin]]
    $iterm disconnect
    $iterm connect [$block findNet $lower]
    lappend changed $lower $upper
  }
}
if {$changed ne {}} {
  global_route -start_incremental
  route_changes $changed
  read_extraction 5_eco_balanced
}
report_port_spread clk

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# Routed cells stay where they are: only the new hold cells are placed, and
# only the nets that they cut, or whose cells were resized, are routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# The margin covers the few ps by which the last extraction, and sign-off's
# own, can differ from this one. Most ends within 15 ps of hold are scan hops
# (QN to SI): a 15 ps margin cost 5,100 buffers, 10 ps about 1,600.
set hold_margin 10

# The port balance above moves trunk buffers, and with them the skew of paths
# inside the band. A layout that must keep a floor of setup slack for a later
# stage repairs setup again first (SETUP_MARGIN with ECO_SETUP_REPAIR).
if {[info exists ::env(ECO_SETUP_REPAIR)]} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed [$net getName]
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] hold cells"
route_changes $changed

check_antennas -report_file $::env(LOG_DIR)/5_eco_antennas.rpt
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

read_extraction 5_eco_after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_port_spread clk
report_clock_latency
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $::env(LOG_DIR)/5_eco_hold.rpt

save_stage 5_eco
