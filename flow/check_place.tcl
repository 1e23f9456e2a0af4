# =============================================================================
# check_place.tcl
# Constraint, macro and supply checks on the placed design
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

set sdc_file $::env(CHECK_SDC)

read_db $results/3_place.odb
set ::clock_tree_built 0
puts "CHECK-SDC-BEGIN $sdc_file"
read_sdc $sdc_file
puts "CHECK-SDC-END"

set block    [ord::get_db_block]
set failures 0

proc fail {what} {
  puts "CHECK FAIL $what"
  incr ::failures
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# check_setup lists an endpoint whose only bound is a set_max_delay from an
# asynchronous input as unconstrained. Such an endpoint passes when a timed
# path with a required time reaches it.
set setup_report [with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}]
set listing 0
set endpoints {}
foreach line [split $report "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
    lappend endpoints $pin
  } else {
    set listing 0
  }
}
foreach pin $endpoints {
  set path [with_output_to_variable text {report_checks -to [get_pins $pin] -format end}]
  if {![regexp {\(MET\)|\(VIOLATED\)} $text]} {
    fail "unconstrained endpoint $pin"
  }
}
puts "CHECK endpoints: [llength $endpoints] listed by check_setup, each bounded unless failed above"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Macro count and orientations of release 1.0's row and of the compact
# derivative's two rows (MACRO_PLAN)
set plans {
  row          {9  {R0 MY}}
  compact_plan {16 {R0 MY MX R180}}
}
set plan [expr {[info exists ::env(MACRO_PLAN)] ? $::env(MACRO_PLAN) : "row"}]
lassign [dict get $plans $plan] macro_count macro_orients

set core      [$block getCoreArea]
set grid      [[ord::get_db_tech] getManufacturingGrid]
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  fail "expected $macro_count macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orients} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] &&
        [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
puts "CHECK macros: [llength $macros] checked"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}
puts "CHECK supplies: $open_pins unconnected supply pins"

puts "CHECK-DONE failures=$failures"
if {$failures} {
  exit 1
}
