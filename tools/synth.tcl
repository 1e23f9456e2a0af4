# ==============================================================================
# synth.tcl
# Gate-level synthesis of clarinet_srs at the SS corner
# ==============================================================================

# gatesyn tools/synth.tcl TOP OUT_DIR THREADS SDC SOURCES..
lassign $argv top out_dir threads sdc
set sources [lrange $argv 4 end]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so flops and clock gates come from it. SLVT adds only
# combinational cells. The SRAM views are in ns and come last, because the
# first library sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz

foreach macro $::env(MACRO_CELLS) {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech    $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ------------------------------------------------------------------------------
# Cells kept out
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and scan flops go in after the floorplan. The
# platform's own bars on weak cells are kept, and latches, negative-edge and
# asynchronous-reset flops have no place in this design.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  SDF*
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFLQ*
  DFFASRHQN*
  DHLx*
  DLLx*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources

# Registers keep their names and values, so that the checks of sign-off and
# the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register enables become clock gates of the library's integrated cell.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Paths are derated 5% beyond the layout's own derate, as room for what
# placement and the clock tree take. It costs well under 1% of area.
set_layout_estimate -figures {derate 0.05}

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_hints   $out_dir/hints
write_netlist $out_dir/$top.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                        > $out_dir/results.rpt
report_estimate -path_count 400       > $out_dir/estimate.rpt
report_cell_usage                     > $out_dir/cells.rpt
report_design_area                    > $out_dir/area.rpt
report_worst_slack -max               > $out_dir/slack.rpt
report_tns                           >> $out_dir/slack.rpt
report_checks -path_count 400 -group_path_count 400 > $out_dir/paths.rpt

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Logic cells count as sign-off counts them, buffers and ties aside.
set cells     0
set logic     0
set slvt      0
set flops     0
set gated     0
set gates     0
set macros    0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![get_property $cell is_buffer] && ![string match TIE* $name]} {
    incr logic
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match DFF* $name]} {
    incr flops
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    foreach driver [get_pins -of_objects [$clock_pin net] -filter "direction == output"] {
      if {[string match ICG* [get_property [$driver instance] ref_name]]} {
        incr gated
      }
    }
  }
}

set figures [open $out_dir/figures.rpt w]
puts $figures [format "%-22s %10d" cells        $cells]
puts $figures [format "%-22s %10d" logic_cells  $logic]
puts $figures [format "%-22s %10d" flops        $flops]
puts $figures [format "%-22s %10d" clock_gates  $gates]
puts $figures [format "%-22s %10d" gated_flops  $gated]
puts $figures [format "%-22s %10d" macros       $macros]
puts $figures [format "%-22s %10.1f" cell_area_um2  $cell_area]
puts $figures [format "%-22s %10.1f" macro_area_um2 $macro_area]
puts $figures [format "%-22s %10.1f" gated_flop_pct [expr {$flops ? 100.0 * $gated / $flops : 0}]]
puts $figures [format "%-22s %10.1f" slvt_cell_pct  [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts $figures [format "%-22s %10.3f" worst_slack_ps [worst_slack -max]]
close $figures
