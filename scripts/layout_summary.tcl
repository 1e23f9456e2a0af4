# =============================================================================
# layout_summary.tcl
# Figures of a routed layout for its run record
# =============================================================================

# SUMMARY_DB, SUMMARY_SPEF and SUMMARY_SDC name the layout. Timing is the
# flow's at SS on the layout's own extraction.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco3_timing.tcl

read_db $::env(SUMMARY_DB)
set ::clock_tree_built 1
read_sdc $::env(SUMMARY_SDC)
set_propagated_clock [all_clocks]
set_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SUMMARY_SPEF)
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set counts [dict create logic 0 SL 0 R 0 L 0 hold 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr counts logic
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
  }
}
puts [format "summary-cells %d placed cells, %.1f um2, SLVT %.1f%%, RVT %.1f%%, LVT %.1f%%, hold buffers %d" \
  [dict get $counts logic] $area \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts logic]}] \
  [expr {100.0 * [dict get $counts R] / [dict get $counts logic]}] \
  [expr {100.0 * [dict get $counts L] / [dict get $counts logic]}] [dict get $counts hold]]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

report_histogram routed [endpoint_slacks max]
puts [format "summary-worst setup %.1f ps at SS, hold %.1f ps at FF" [sta::worst_slack -max] [sta::worst_slack -min]]

proc worst_of {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {$paths eq ""} {
    puts [format "summary-path %-28s none" $label]
    return
  }
  set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
  puts [format "summary-path %-28s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set big [lindex $::env(MACRO_CELLS) 0]
set corner_turn [get_cells -hierarchical -filter "ref_name == $big" u_corner_turn*]
set history     [get_cells -hierarchical -filter "ref_name == $big" u_back_end*]
worst_of "corner-turn read"  -from $corner_turn
worst_of "corner-turn write" -to $corner_turn
worst_of "history read"      -from $history
worst_of "history write"     -to $history
worst_of "base-sequence read"  -from [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
worst_of "base-sequence write" -to [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"]
worst_of "IFFT delay read"   -from [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
worst_of "IFFT delay write"  -to [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
worst_of "ingress ports"     -from [get_ports s_axis_*]
worst_of "egress ports"      -to [get_ports m_axis_*]
foreach unit {u_ingress u_corner_turn u_ls_estimate u_ifft u_reorder u_back_end.u_shift_sep
              u_back_end.u_accum u_back_end.u_history u_back_end.u_report u_config u_ring} {
  worst_of "into $unit" -to [get_cells -hierarchical $unit.*]
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set latest 0.0
set earliest 1e9
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {$clocks eq "" || [lsearch [get_name $clocks] clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
puts [format "summary-clock clk arrival at the flops and gates %.1f to %.1f ps at SS" $earliest $latest]
report_check_types -max_slew -max_capacitance -violators
