# =============================================================================
# floorplan.tcl
# Outline, SRAM row, pins, taps, grid and scan flops
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# =============================================================================
# Outline
# =============================================================================

# Core area is the cell area, with scan flops and taps, plus the macros,
# over the starting utilization of 0.53:
#
#   cells from synthesis, by LEF size   6,660 um2 (38,780 cells, 11,141 flops)
#   scan flops, SDFH over DFFHQN         +812 um2 (25% of 3,250 um2 of flops)
#   taps and end caps                    +137 um2 (4,685 cells of 0.029 um2)
#   7 x 256x128   16.72 x 84.0          9,831 um2
#   1 x 256x32     8.36 x 42.0            351 um2
#   1 x 32x46      6.08 x 16.8            102 um2
#   total                              17,894 um2
#   core at 0.53                       33,762 um2
#
# The die is 1.5 times as wide as it is tall, with a margin of 2.16 um (8 rows,
# 40 sites, 45 M4 tracks) on every side, so the SRAM row sits on the core's
# south edge with its M4 pins on track. With n rows the core is 0.27 n by
# (0.405 n + 2.16) um, and an even n keeps the width on the site grid: 552
# rows give a core of 225.72 x 149.04 um (33,641 um2, 53.2%) in a die of
# 230.04 x 153.36 um.
set margin      2.16
set core_rows   [expr {[info exists ::env(CORE_ROWS)] ? $::env(CORE_ROWS) : 552}]
set core_height [expr {0.27 * $core_rows}]
set die_height  [expr {$core_height + 2 * $margin}]
set die_width   [expr {1.5 * $die_height}]
set core_width  [expr {$die_width - 2 * $margin}]

if {$core_rows % 2} {
  error "CORE_ROWS must be even to keep the 1.5:1 die on the site grid"
}

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $platform/openRoad/make_tracks.tcl
set_wire_values

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# =============================================================================
# SRAM row
# =============================================================================

# All macro pins are on the left edge (M4). A pair faces across a shared
# channel: the west SRAM mirrored (MY), the east one as drawn (R0). The
# channel takes the read select, the write fan-out and about five hold
# buffers per SRAM input. Its rows must stay 14 um or more after the halos,
# or they get no tap.
set halo          1.08
set channel       17.28
set backs         0.108
set site_width    0.054

set ram_width     16.72
set bseq_width    8.36
set delay_width   6.08

proc macros_of {master unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[string first $unit [$inst getName]] != 0} {
      continue
    }
    lappend found [$inst getName]
  }
  if {$found eq {}} {
    error "no $master found under $unit"
  }
  return [lsort -dictionary $found]
}

proc snap_up {x} {
  set sites [expr {ceil(($x - $::core_x0) / $::site_width - 1e-6)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

proc put_macro {name x orient {y ""}} {
  if {$y eq ""} {
    set y $::core_y0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$::block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-4s x %7.3f y %7.3f" $name $orient $x $y]
}

# The compact derivative has a plan of its own (MACRO_PLAN), which places its
# macros here and its pins below.
if {[info exists ::env(MACRO_PLAN)]} {
  source $::env(FLOW_DIR)/$::env(MACRO_PLAN).tcl
  place_plan_macros
} else {
  # Corner-turn SRAM 2b+h holds antennas 4h to 4h+3 of buffer b, so each
  # channel pairs the two buffers of one antenna half.
  set corner_turn [macros_of fakeram_256x128 u_corner_turn]
  set history     [macros_of fakeram_256x128 u_back_end]
  set bseq        [macros_of fakeram7_256x32 u_ls_estimate]
  set delay       [macros_of fakeregfile_32x46 u_ifft]

  if {[llength $corner_turn] != 4 || [llength $history] != 3} {
    error "expected 4 corner-turn and 3 history SRAMs"
  }

  puts "SRAM row, west to east"
  set x $core_x0
  foreach {west east} [list [lindex $corner_turn 0] [lindex $corner_turn 2] \
                            [lindex $corner_turn 1] [lindex $corner_turn 3]] {
    put_macro $west $x MY
    set x [snap_up [expr {$x + $ram_width + $channel}]]
    put_macro $east $x R0
    set x [snap_up [expr {$x + $ram_width + $backs}]]
  }

  # Macros back to back stand two sites apart, clear of the M4 spacing between
  # their obstructions. The base sequence backs onto corner-turn SRAM 3 and
  # faces the IFFT delay across the middle channel, where the LS estimate and
  # the IFFT first stage sit.
  put_macro [lindex $bseq 0] $x MY
  set middle_west [expr {$x + $bseq_width}]

  # Hop history from the east edge back: SRAM 2 flush east, its channel, then
  # SRAMs 1 and 0 facing, with the IFFT delay on SRAM 0's back.
  set history_x2  [expr {$core_x1 - $ram_width}]
  set history_x1  [expr {$history_x2 - $channel - $ram_width}]
  set history_x0  [expr {$history_x1 - $channel - $ram_width}]
  set delay_x     [expr {$history_x0 - $backs - $delay_width}]

  put_macro [lindex $delay 0]   $delay_x    R0
  put_macro [lindex $history 0] $history_x0 MY
  put_macro [lindex $history 1] $history_x1 R0
  put_macro [lindex $history 2] $history_x2 R0

  set middle [expr {$delay_x - $middle_west}]
  puts [format "middle channel %.2f um" $middle]
  if {$middle < 14 + 2 * $halo} {
    error "the middle channel is too narrow for tapped rows: [format %.2f $middle] um"
  }
}

# =============================================================================
# Rows and taps
# =============================================================================

# Rows are cut around every macro with the halo as keep-out. A piece under
# 14 um could hold no tap, so it is dropped rather than left untapped.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $halo \
  -halo_width_y   $halo \
  -row_min_width  14

# =============================================================================
# Pins
# =============================================================================

# A layout that replaces another in the same place (PIN_DEF) takes every
# signal pin from that layout's DEF, with its layer, size and place, so that
# both share one LEF.
proc place_pins_from_def {def_file} {
  set stream [open $def_file]
  set text [read $stream]
  close $stream
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "no PINS section in $def_file"
  }
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set placed 0
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $pins] {
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -pin_size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    incr placed
  }
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "$def_file places $placed signal pins, the design has $signals"
  }
  puts "floorplan: $placed pins placed as in $def_file"
}

if {[info exists ::env(PIN_DEF)]} {
  place_pins_from_def $::env(PIN_DEF)
} elseif {[info exists ::env(MACRO_PLAN)]} {
  place_plan_pins
} else {
  # Ingress on the west edge and egress on the east edge, both above the SRAM
  # row, where their logic is. The north edge takes the ring and scan ports,
  # with clk and rst_n at its middle for the root of the tree.
  set band_y0 [expr {$core_y0 + 84.0 + $halo + 2.0}]
  set band_y1 [expr {$core_y1 - 2.0}]
  set middle_x [expr {$die_width / 2}]

  place_pin -pin_name clk   -layer M5 -location [list $middle_x $die_height] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle_x + 2.0}] $die_height] -force_to_die_boundary

  # Chains 0 to 6 are stitched in seven strips of equal flop count from west to
  # east, so each pair of scan pins stands over the middle of its strip.
  for {set chain 0} {$chain < 7} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $core_width / 7}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list [expr {$x - 1.0}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 1.0}] $die_height] -force_to_die_boundary
  }
  place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle_x - 2.0}] $die_height] -force_to_die_boundary

  set ingress [get_ports {s_axis_*}]
  set egress  [get_ports {m_axis_*}]
  set ring    [get_ports {ring_* scan_in[7] scan_out[7]}]

  set_io_pin_constraint -pin_names $ingress -region "left:$band_y0-$band_y1"
  set_io_pin_constraint -pin_names $egress  -region "right:$band_y0-$band_y1"
  set_io_pin_constraint -pin_names $ring    -region "top:[expr {0.08 * $die_width}]-[expr {0.42 * $die_width}]"

  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

# =============================================================================
# Power grid
# =============================================================================

source $::env(FLOW_DIR)/pdn.tcl

# =============================================================================
# Scan flops
# =============================================================================

source $::env(FLOW_DIR)/scan.tcl
replace_scan_flops
connect_gate_test_enables

# =============================================================================
# Report and save
# =============================================================================

report_design_area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "die          %8.3f x %8.3f um" $die_width $die_height]
puts [format "core         %8.3f x %8.3f um, %.0f um2" $core_width $core_height $core_area]
puts [format "cells        %10.1f um2" $cell_area]
puts [format "macros       %10.1f um2" $macro_area]
puts [format "utilization  %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_floorplan
