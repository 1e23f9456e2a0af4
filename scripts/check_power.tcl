# =============================================================================
# check_power.tcl
# Standard-cell power from simulated activity at TT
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

set def_file   [env_or CHECK_DEF build/flow/6_final.def]
set spef_file  [env_or CHECK_SPEF ""]
set sdc_file   [env_or CHECK_SDC constraints/clarinet_srs_func.sdc]
set parasitics [env_or CHECK_PARASITICS extracted]
set scope      [env_or CHECK_SCOPE tb_clarinet_srs/dut]
set platform   $::env(FLOW_HOME)/platforms/asap7

# Loads as name=file pairs
set loads [env_or CHECK_VCDS ""]
if {$loads eq ""} {
  fail "no activity files given"
}
foreach file [concat $def_file $sdc_file $spef_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# =============================================================================
# Design at TT
# =============================================================================

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
                       asap7sc7p5t_28_SL_1x_220121a} $::env(MACRO_CELLS)] {
    read_lef $platform/lef/$lef.lef
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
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

# =============================================================================
# Parasitics
# =============================================================================

if {[catch {
  if {$spef_file ne ""} {
    read_spef $spef_file
    set source "SPEF $spef_file"
  } elseif {$parasitics eq "extracted"} {
    source $platform/setRC.tcl
    # Extraction leaves the timer unannotated until its SPEF is read back.
    set extracted [file join [env_or CHECK_WORK build/checks/power] extracted.spef]
    file mkdir [file dirname $extracted]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    set source "parasitics extracted from $def_file"
  } elseif {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate (trial only)"
  } else {
    error "CHECK_PARASITICS=$parasitics is neither extracted nor placement"
  }
} message]} {
  fail "no parasitics: $message"
}
puts "POWER PARASITICS $source"

# =============================================================================
# Power of each load
# =============================================================================

set pin_count 0
foreach inst [get_cells *] {
  incr pin_count [llength [get_pins -of_objects $inst]]
}

# Each SRAM's own power, for the hand-off reports only
set macro_cells {}
foreach master [env_or CHECK_POWER_MACROS ""] {
  set found [get_cells -quiet -filter "ref_name == $master" *]
  if {$found eq ""} {
    fail "no instance of $master"
  }
  lappend macro_cells {*}$found
}

foreach load $loads {
  lassign [split $load =] name vcd
  if {![file exists $vcd]} {
    fail "activity of $name ($vcd) is missing"
  }
  puts "POWER LOAD $name"
  if {[catch {read_vcd -scope $scope $vcd} message]} {
    fail "activity of $name not read: $message"
  }
  report_activity_annotation
  report_power -digits 6
  if {$macro_cells ne ""} {
    puts "POWER MACROS $name [llength $macro_cells]"
    report_power -instances $macro_cells -digits 6
  }
  puts "POWER END $name pins $pin_count"
}
exit 0
