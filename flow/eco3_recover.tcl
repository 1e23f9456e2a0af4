# =============================================================================
# eco3_recover.tcl
# Threshold-voltage swap by slack on the routed design
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco3_timing.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# The derivation of each value is in the specification, section 16.2. Every
# path through a changed cell keeps the setup floor at SS and the hold floor
# at FF. The floors may be overridden only to show that the stage's own
# checks fail.
set slack_floor  [env_or ECO3_SLACK_FLOOR 15.0]
set hold_floor   [env_or ECO3_HOLD_FLOOR 5.0]
set macro_floor  [env_or ECO3_MACRO_FLOOR ""]
set max_slew     [env_or ECO3_MAX_SLEW ""]

# Flavours in the order tried, slowest first
set flavor_order {R L}

# Flops first, then SLVT and LVT logic; within a class, most slack first
set class_order  {flop slvt lvt}

set start_db     $::env(ECO3_BASE_DB)
set start_spef   [file rootname $start_db].spef

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_db $start_db
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing before
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set before_setup [endpoint_slacks max]
set before_counts [report_histogram before $before_setup]
set before_near [lindex $before_counts 1]
set before_hold [sta::worst_slack -min]
set hold_limit  [expr {min($before_hold, $hold_floor)}]

if {$macro_floor ne ""} {
  set cell_floors [dict create]
  foreach name [macro_cone $block] {
    set cell [get_cells $name]
    set slack [cell_slack $cell max]
    dict set cell_floors [get_name $cell] [expr {max($slack_floor, min($macro_floor, $slack))}]
  }
  set handle [open $results/eco3_macro_pins.txt w]
  foreach entry [macro_pin_slacks $block] {
    puts $handle $entry
  }
  close $handle
  set handle [open $results/eco3_macro_floors.txt w]
  dict for {name floor} $cell_floors {
    puts $handle [list $name $floor]
  }
  close $handle
  puts "eco3: [dict size $cell_floors] cells between macros and registers keep up to $macro_floor ps"
}

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

# The clock tree's buffers and inverters and the clock gates keep their
# cells, so that insertion delay and port skew keep their figures. Spare
# cells keep theirs, as the spare inventory lists them.
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavor]} {
    return kept
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $base] || [string match spare_* [$inst getName]]} {
    return kept
  }
  if {[regexp {^(SDFH|DFF)} $base]} {
    return [expr {$flavor eq "L" ? "flop" : "kept"}]
  }
  if {[on_clock_net $inst]} {
    return kept
  }
  switch $flavor {
    SL { return slvt }
    L  { return lvt }
  }
  return kept
}

set candidates {}
array set class_count {}
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  incr class_count($class)
  if {$class eq "kept"} {
    continue
  }
  set cell [get_cells [$inst getName]]
  lappend candidates [list [lsearch $class_order $class] [expr {-[cell_slack $cell max]}] [$inst getName]]
}
foreach class [concat $class_order kept] {
  puts "eco3: class $class $class_count($class) cells"
}
set candidates [lsort -real -index 1 $candidates]
set candidates [lsort -integer -index 0 $candidates]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# A cell takes the slowest flavour that keeps every path through it at or
# above both floors. The slack of the cell's own pins holds the worst path
# through it.
# A cell's new edge rate also reaches paths that merge with its own at a
# later gate, so the worst slack of the whole design is read as well.
# With a slew limit (ECO3_MAX_SLEW, ps), no pin of the cell may end above
# both the limit and its own slew before.
proc cell_slew {cell} {
  set worst 0
  foreach pin [get_pins -of_objects $cell] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc try_flavor {cell master} {
  if {$::max_slew ne ""} {
    set slew_before [cell_slew $cell]
  }
  replace_cell $cell $master
  if {$::max_slew ne "" && [cell_slew $cell] > max($::max_slew, $slew_before)} {
    return 0
  }
  if {[cell_slack $cell max] >= [cell_floor [get_name $cell]] && [cell_slack $cell min] >= $::hold_floor
      && [sta::worst_slack -max] >= $::slack_floor && [sta::worst_slack -min] >= $::hold_limit} {
    return 1
  }
  return 0
}

set swaps {}
set refused 0
foreach candidate $candidates {
  set name [lindex $candidate 2]
  set cell [get_cells $name]
  set old [get_property $cell ref_name]
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $old -> base flavor
  set order [lrange $flavor_order 0 [expr {[lsearch $flavor_order $flavor] - 1}]]
  if {[lsearch $flavor_order $flavor] < 0} {
    set order $flavor_order
  }
  set chosen ""
  foreach target $order {
    if {[try_flavor $cell ${base}_ASAP7_75t_$target]} {
      set chosen ${base}_ASAP7_75t_$target
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $old
    incr refused
  } else {
    lappend swaps [list $name $old $chosen]
  }
}
puts "eco3: [llength $swaps] cells swapped, $refused kept their flavour"

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Swaps are judged one at a time, so the set is checked again as a whole.
# A swapped cell below a floor here goes back and the check repeats.
for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  set kept_swaps {}
  foreach swap $swaps {
    lassign $swap name old new
    set cell [get_cells $name]
    if {[cell_slack $cell max] < [cell_floor [get_name $cell]] || [cell_slack $cell min] < $hold_floor} {
      replace_cell $cell $old
      incr undone
    } else {
      lappend kept_swaps $swap
    }
  }
  set swaps $kept_swaps
  puts "eco3: check round $round, $undone swaps undone"
  if {$undone == 0} {
    break
  }
}

# -----------------------------------------------------------------------------
# Downsizing
# -----------------------------------------------------------------------------

# Logic and buffers off the clock tree of drive x3 and up carry most of the
# internal power that the swap leaves. Each steps down to the smallest
# drive of its family that is no wider and keeps both floors. It keeps its
# origin, and its nets are routed again in the next stage.
set resize_min_drive [env_or ECO3_RESIZE_MIN_DRIVE 3]

proc drive_of {master} {
  if {[regexp {x(\d+)(p(\d+))?f?_ASAP7} $master -> whole - fraction]} {
    return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
  }
  return 0
}

proc smaller_masters {master} {
  regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family flavor
  set width [[[ord::get_db] findMaster $master] getWidth]
  set drive [drive_of $master]
  set found {}
  foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
    set name [get_name $lib_cell]
    if {[regexp {xp|x1p} $name] || ![regexp "^${family}x\[0-9p\]+f?_ASAP7" $name]} {
      continue
    }
    set db_master [[ord::get_db] findMaster $name]
    if {$db_master eq "NULL" || [$db_master getWidth] > $width || [drive_of $name] >= $drive} {
      continue
    }
    lappend found [list [drive_of $name] $name]
  }
  return [lmap entry [lsort -unique -real -index 0 $found] {lindex $entry 1}]
}

# A smaller driver slows the edge on its net, and the fanout's internal
# power grows with its input slew: the output slew at SS may rise by half
# at most.
set slew_ratio 1.5

proc try_resize {cell master slew_before} {
  if {![try_flavor $cell $master]} {
    return 0
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  return [expr {[get_property $output slew_max] <= $::slew_ratio * $slew_before}]
}

# The resized cell's nets route again on M2 to M4 with every other wire
# held, so that M5 and above keep release 1.2's shapes. A cell qualifies only
# if all its nets lie on M1 to M4 already.
proc low_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^(M[5-9]|V[4-8])$} [$layer getName]]} {
      return 0
    }
  }
  return 1
}

proc low_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![low_net $net]} {
      return 0
    }
  }
  return 1
}

set resizes {}
set high 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[drive_of $master] < $resize_min_drive || [regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]
      || [string match spare_* [$inst getName]] || [on_clock_net $inst]
      || ![regexp {_ASAP7_75t_(L|R|SL)$} $master]} {
    continue
  }
  if {![low_cell $inst]} {
    incr high
    continue
  }
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    continue
  }
  set slew_before [get_property $output slew_max]
  set chosen ""
  foreach smaller [smaller_masters $master] {
    if {[try_resize $cell $smaller $slew_before]} {
      set chosen $smaller
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $master
  } else {
    lappend resizes [list [$inst getName] $master $chosen]
  }
}
puts "eco3: [llength $resizes] cells downsized, $high left out with a net above M4"

for {set round 1} {$round <= 5} {incr round} {
  set undone 0
  set kept_resizes {}
  foreach resize $resizes {
    lassign $resize name old new
    set cell [get_cells $name]
    if {[cell_slack $cell max] < [cell_floor [get_name $cell]] || [cell_slack $cell min] < $hold_floor} {
      replace_cell $cell $old
      incr undone
    } else {
      lappend kept_resizes $resize
    }
  }
  set resizes $kept_resizes
  puts "eco3: resize check round $round, $undone undone"
  if {$undone == 0} {
    break
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set after_setup [endpoint_slacks max]
set after_counts [report_histogram after $after_setup]
set after_near [lindex $after_counts 1]
set after_hold [sta::worst_slack -min]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set problems {}
foreach swap $swaps {
  lassign $swap name old new
  set cell [get_cells $name]
  if {[cell_slack $cell max] < $slack_floor} {
    lappend problems "$name below the setup floor"
  }
}
if {$after_near > $before_near || [lindex $after_counts 0] > [lindex $before_counts 0]} {
  lappend problems "endpoints under 15 ps from $before_near to $after_near"
}
if {$after_hold < min($before_hold, $hold_floor)} {
  lappend problems [format "hold worst %.1f ps" $after_hold]
}

foreach resize $resizes {
  lassign $resize name old new
  if {[cell_slack [get_cells $name] max] < $slack_floor} {
    lappend problems "$name below the setup floor"
  }
}
if {$macro_floor ne ""} {
  foreach miss [macro_floor_misses $results/eco3_macro_pins.txt] {
    lappend problems "$miss below the macro floor"
  }
}

set report [open $::results/eco3_swaps.txt w]
foreach swap $swaps {
  puts $report [join $swap " "]
}
close $report

# Every signal net on a downsized cell's pins is routed again.
set report [open $::results/eco3_resizes.txt w]
set changed {}
foreach resize $resizes {
  puts $report [join $resize " "]
  foreach iterm [[$block findInst [lindex $resize 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed [$net getName]
    }
  }
}
close $report
set changed [lsort -unique $changed]
set report [open $::results/eco3_changed_nets.txt w]
puts $report [join $changed "\n"]
close $report
puts "eco3: [llength $resizes] cells downsized, [llength $changed] nets to route again"

array set by_resize {}
foreach resize $resizes {
  lassign $resize name old new
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $old "" family
  incr by_resize($family,[drive_of $old],[drive_of $new])
}
foreach key [lsort [array names by_resize]] {
  lassign [split $key ,] family from to
  puts [format "eco3-resizes %-8s x%-4s to x%-4s %6d" $family $from $to $by_resize($key)]
}

array set by_change {}
foreach swap $swaps {
  lassign $swap name old new
  regexp {_ASAP7_75t_(L|R|SL)$} $old -> from
  regexp {_ASAP7_75t_(L|R|SL)$} $new -> to
  set kind [expr {[regexp {^(SDFH|DFF)} $old] ? "flop" : "logic"}]
  incr by_change($kind,$from,$to)
}
foreach key [lsort [array names by_change]] {
  lassign [split $key ,] kind from to
  puts [format "eco3-swaps %-6s %-3s to %-3s %7d" $kind $from $to $by_change($key)]
}

if {$problems ne ""} {
  puts "eco3: FAIL [join $problems {; }]"
  exit 1
}
puts "eco3: PASS [llength $swaps] swaps, endpoints under 15 ps $before_near before and $after_near after"

# The finish stage of the release 1.0 flow takes the changed database as 5_eco.
save_stage eco3_1_recover
save_stage 5_eco
