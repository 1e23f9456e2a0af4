# =============================================================================
# finish.tcl
# Fill, final timing and supply drop
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

load_stage 5_eco 1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

# Timing reads the extraction back as SPEF, as the sign-off timer does, once
# for each corner.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $::env(LOG_DIR)/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Static supply drop
# -----------------------------------------------------------------------------

# Macro power as the specification gives it; cell power from the timer's
# default activity. Each net is fed over its M9 straps, which are its pins,
# so a source is set every 5 um along each of them.
set macro_power {
  fakeram_256x128   3.0e-3
  fakeram_256x64    1.5e-3
  fakeram7_256x32   1.0e-3
  fakeregfile_32x46 0.8e-3
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

proc write_strap_sources {net_name volts file_name} {
  set sources [open $file_name w]
  foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        for {set y [expr {[$box yMin] / 1000.0 + 2.5}]} {$y < [$box yMax] / 1000.0} {set y [expr {$y + 5.0}]} {
          puts $sources [format "%.3f, %.3f, 0.5, %.3f" $x $y $volts]
        }
      }
    }
  }
  close $sources
}

set supply 0.63
foreach {net volts} [list VDD $supply VSS 0.0] {
  write_strap_sources $net $volts $::env(LOG_DIR)/6_final_$net.sources
  analyze_power_grid -net $net -corner slow -vsrc $::env(LOG_DIR)/6_final_$net.sources \
    -voltage_file $::env(LOG_DIR)/6_final_$net.csv
}

save_stage 6_final
write_verilog $results/6_final.v
