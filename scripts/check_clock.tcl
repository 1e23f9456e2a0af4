# =============================================================================
# check_clock.tcl
# Compute clock insertion delay at SS
# =============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "check-clock: FAIL $message"
  exit 1
}

set limit_ps   350.0
set def_file   [env_or CHECK_DEF build/flow/6_final.def]
set spef_file  [env_or CHECK_SPEF ""]
set sdc_file   [env_or CHECK_SDC constraints/clarinet_srs_func.sdc]
set parasitics [env_or CHECK_PARASITICS extracted]
set platform   $::env(FLOW_HOME)/platforms/asap7

# A tighter limit may be given for a trial, never a looser one.
set tighter [env_or CHECK_CLOCK_MAX_PS ""]
if {$tighter ne ""} {
  if {![string is double -strict $tighter] || $tighter > $limit_ps} {
    fail "CHECK_CLOCK_MAX_PS=$tighter is not a limit within the specification's $limit_ps ps"
  }
  set limit_ps $tighter
}

foreach file [concat $def_file $sdc_file $spef_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# =============================================================================
# Design at SS
# =============================================================================

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
                       asap7sc7p5t_28_SL_1x_220121a} $::env(MACRO_CELLS)] {
    read_lef $platform/lef/$lef.lef
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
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

# Extraction needs routed wires. The placement estimate serves only for
# trials on a layout without them, and its figure is marked as such.
if {[catch {
  if {$spef_file ne ""} {
    read_spef $spef_file
    set source "SPEF $spef_file"
  } elseif {$parasitics eq "extracted"} {
    source $platform/setRC.tcl
    # Extraction leaves the timer unannotated until its SPEF is read back.
    set extracted [file join [env_or CHECK_WORK build/checks/clock] extracted.spef]
    file mkdir [file dirname $extracted]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $extracted
    read_spef $extracted
    set source "parasitics extracted from $def_file"
  } elseif {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
    set source "placement estimate (trial only)"
  } else {
    error "CHECK_PARASITICS=$parasitics is neither extracted nor placement"
  }
} message]} {
  fail "no parasitics: $message"
}

# Every net with a load must carry parasitics, or its delay is a guess.
# Outputs left open (an adder's unused carry) have no wire to annotate.
if {$spef_file ne "" || $parasitics eq "extracted"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "parasitic annotation not reported"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {![string match {*\\\[*} $name]} {
      set name [string map {\[ \\\[ \] \\\]} $name]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 2]"
  }
}

# =============================================================================
# Insertion delay at every flop and macro clock pin of clk
# =============================================================================

# Spare flops (spare_*) have their clock pin on a tie cell and are counted
# apart.
set all_clock_pins [llength [all_registers -clock_pins]]
set clocked_pins 0
foreach clock {clk ring_clk} {
  incr clocked_pins [llength [all_registers -clock $clock -clock_pins]]
}
set tied_pins 0
foreach pin [all_registers -clock_pins] {
  if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr tied_pins
    }
  }
}
set all_clock_pins [expr {$all_clock_pins - $tied_pins}]
if {$clocked_pins < $all_clock_pins} {
  fail "[expr {$all_clock_pins - $clocked_pins}] register clock pins reached by no clock"
}

set arrivals {}
set flops 0
set macros 0
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  if {[string match fake* $master]} {
    incr macros
  } else {
    incr flops
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $late $early [get_full_name $pin]]
}
if {$flops == 0 || $macros == 0} {
  fail "found $flops flop and $macros macro clock pins on clk"
}

set by_late  [lsort -real -decreasing -index 0 $arrivals]
set by_early [lsort -real -increasing -index 1 $arrivals]
set latest   [lindex $by_late 0 0]
set earliest [lindex $by_early 0 1]

puts "Insertion delay of clk at SS, $source"
puts [format "  %-10s %8.1f ps" "latest" $latest]
puts [format "  %-10s %8.1f ps" "earliest" $earliest]
puts "  worst pins"
foreach entry [lrange $by_late 0 4] {
  puts [format "    %8.1f ps  %s" [lindex $entry 0] [lindex $entry 2]]
}
puts "  earliest pins"
foreach entry [lrange $by_early 0 2] {
  puts [format "    %8.1f ps  %s" [lindex $entry 1] [lindex $entry 2]]
}
report_clock_latency -clock clk

set over 0
foreach entry $arrivals {
  if {[lindex $entry 0] > $limit_ps} {
    incr over
  }
}
set figure [format "max %.1f ps, min %.1f ps over %d flop and %d macro clock pins (limit %.0f ps, %s), %d spare flops with a tied clock left out" \
  $latest $earliest $flops $macros $limit_ps $source $tied_pins]
if {$over} {
  puts "check-clock: FAIL $figure; $over pins over the limit"
  exit 1
}
if {$parasitics ne "extracted" && $spef_file eq ""} {
  puts "check-clock: FAIL $figure; not a sign-off figure without extracted parasitics"
  exit 1
}
puts "check-clock: PASS $figure"
exit 0
