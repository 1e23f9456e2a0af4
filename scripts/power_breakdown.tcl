# =============================================================================
# power_breakdown.tcl
# Per-instance standard-cell power at one corner
# =============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

set corner    [env_or BREAKDOWN_CORNER TT]
set def_file  [env_or BREAKDOWN_DEF build/flow/6_final.def]
set spef_file [env_or BREAKDOWN_SPEF ""]
set sdc_file  [env_or BREAKDOWN_SDC constraints/clarinet_srs_func.sdc]
set scope     [env_or BREAKDOWN_SCOPE power_tb/bench/dut]
set macros    [env_or BREAKDOWN_MACROS ""]
set loads     [env_or BREAKDOWN_VCDS ""]
set platform  $::env(FLOW_HOME)/platforms/asap7

if {$corner ni {TT SS}} {
  fail "corner $corner is neither TT nor SS"
}
foreach file [concat $def_file $sdc_file $spef_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# =============================================================================
# Design
# =============================================================================

# Libraries as check_power.tcl loads them, with the corner swapped in. The
# SRAMs have one Liberty view, which is loaded at both corners.
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
                       asap7sc7p5t_28_SL_1x_220121a} $::env(MACRO_CELLS)] {
    read_lef $platform/lef/$lef.lef
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::env(MACRO_CELLS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $def_file

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot load the design: $message"
}

# Leakage needs no parasitics, so the SS session reads none
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "SPEF not read: $message"
  }
  puts "POWER PARASITICS SPEF $spef_file"
} elseif {$corner eq "TT"} {
  fail "no SPEF given for TT"
}

# =============================================================================
# Instances
# =============================================================================

# A master without a Liberty cell is a tap, filler or decap
set cells {}
set macro_cells {}
set physical 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![info exists kind($master)]} {
    if {$master in $macros} {
      set kind($master) macro
    } elseif {[get_lib_cells -quiet */$master] eq ""} {
      set kind($master) physical
    } else {
      set kind($master) cell
    }
  }
  switch $kind($master) {
    macro    { lappend macro_cells $inst }
    physical { incr physical }
    cell     { lappend cells $inst }
  }
}
if {$cells eq ""} {
  fail "no standard cells in $def_file"
}

# Instances with every output on a clock network
puts "BREAKDOWN CELLS [llength $cells] physical $physical macros [llength $macro_cells]"
foreach inst $cells {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clocked [expr {$outputs ne ""}]
  foreach pin $outputs {
    if {[get_property $pin clocks] eq ""} {
      set clocked 0
      break
    }
  }
  puts "BREAKDOWN CELL [get_full_name $inst] [get_property $inst ref_name] $clocked"
}
puts "BREAKDOWN CELLS END"

set pin_count 0
foreach inst [get_cells *] {
  incr pin_count [llength [get_pins -of_objects $inst]]
}

# =============================================================================
# Power
# =============================================================================

# Loads in the order check_power.tcl reads them, so that each design report
# is its figure; a corner without loads takes the default activity.
if {$loads eq ""} {
  set loads none=
}
foreach load $loads {
  lassign [split $load =] name vcd
  puts "POWER LOAD $name"
  if {$vcd ne ""} {
    if {![file exists $vcd]} {
      fail "activity of $name ($vcd) is missing"
    }
    if {[catch {read_vcd -scope $scope $vcd} message]} {
      fail "activity of $name not read: $message"
    }
  }
  report_activity_annotation
  report_power -digits 6
  puts "POWER END $name pins $pin_count"

  puts "BREAKDOWN INSTANCES $name [llength $cells]"
  report_power -instances $cells -digits 6
  puts "BREAKDOWN INSTANCES END $name"
  if {$macro_cells ne ""} {
    puts "BREAKDOWN MACROS $name [llength $macro_cells]"
    report_power -instances $macro_cells -digits 6
    puts "BREAKDOWN MACROS END $name"
  }
}
exit 0
