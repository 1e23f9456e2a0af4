# =============================================================================
# compact_plan.tcl
# Macro rows and pins of the compact derivative
# =============================================================================

# Sourced by floorplan.tcl after the outline, with its macro helpers. Each
# 256x128 memory is a pair of 256x64 halves, low and high, which face each
# other across one channel and share its address and control pins.

set ram_height  42.0
set track_pitch 0.048
set track_y0    0.012

# A macro's M4 pins stay on the M4 tracks: a half in R0 or MY from a base on
# the 2.16 um grid of rows and tracks, one in MX or R180 from 24 nm above it.
proc row_base {y flipped} {
  set grid [expr {45 * $::track_pitch}]
  set base [expr {$::core_y0 + floor(($y - $::core_y0) / $grid + 1e-6) * $grid}]
  if {$flipped} {
    set base [expr {$base + $::track_pitch / 2}]
  }
  return $base
}

proc halves_of {wrapper} {
  set found {}
  foreach half {lo hi} {
    set inst [$::block findInst $wrapper.u_macro_$half]
    if {$inst eq "NULL"} {
      error "no half $half in $wrapper"
    }
    lappend found [$inst getName]
  }
  return $found
}

# A pair from x westward to east: the low half with its pins east, the
# channel, the high half with its pins west. Returns the x after the pair.
proc put_pair {wrapper x y orients} {
  lassign [halves_of $wrapper] low high
  lassign $orients west east
  put_macro $low $x $west $y
  set x [snap_up [expr {$x + $::ram_width + $::channel}]]
  put_macro $high $x $east $y
  return [snap_up [expr {$x + $::ram_width + $::backs}]]
}

proc place_plan_macros {} {
  set corner_turn [lsort -dictionary -unique [lmap name [macros_of fakeram_256x64 u_corner_turn] {
    string range $name 0 [string last . $name]-1}]]
  set history [lsort -dictionary -unique [lmap name [macros_of fakeram_256x64 u_back_end] {
    string range $name 0 [string last . $name]-1}]]
  set bseq  [macros_of fakeram7_256x32 u_ls_estimate]
  set delay [macros_of fakeregfile_32x46 u_ifft]

  if {[llength $corner_turn] != 4 || [llength $history] != 3} {
    error "expected 4 corner-turn and 3 history memories of two halves each"
  }

  # Each macro's clock, address and control pins face the band, since a
  # clock pin at the far end of a channel hangs a long stub on the tree it
  # joins. South row as drawn: corner-turn memories 0 and 1 (buffer 0) in the
  # west, history banks 0 and 1 in the east.
  set south_y [row_base $::core_y0 0]
  puts "south row, west to east"
  set x $::core_x0
  foreach wrapper [list [lindex $corner_turn 0] [lindex $corner_turn 1] \
                        [lindex $history 0] [lindex $history 1]] {
    set x [put_pair $wrapper $x $south_y {MY R0}]
  }
  set ::south_end $x

  # North row flipped (R180 faces east, MX west): corner-turn memories 2 and
  # 3 (buffer 1) over 0 and 1, which the read selects pair by antenna half,
  # then the base sequence and the IFFT delay facing across the middle
  # channel, then history bank 2. The delay macro stays as drawn, on the
  # band's edge.
  set north_y [row_base [expr {$::core_y1 - $::ram_height}] 1]
  puts "north row, west to east"
  set x $::core_x0
  foreach wrapper [list [lindex $corner_turn 2] [lindex $corner_turn 3]] {
    set x [put_pair $wrapper $x $north_y {R180 MX}]
  }
  put_macro [lindex $bseq 0] $x R180 $north_y
  set x [snap_up [expr {$x + $::bseq_width + $::channel}]]
  put_macro [lindex $delay 0] $x R0 [row_base $north_y 0]
  set x [snap_up [expr {$x + $::delay_width + $::backs}]]
  set x [put_pair [lindex $history 2] $x $north_y {R180 MX}]
  set ::north_end $x

  set ::band_y0 [expr {$south_y + $::ram_height + $::halo}]
  set ::band_y1 [expr {$north_y - $::halo}]
  puts [format "logic band %.2f to %.2f um, %.2f um high" $::band_y0 $::band_y1 [expr {$::band_y1 - $::band_y0}]]
  puts [format "south row ends at %.2f um, north row at %.2f um, core at %.2f um" \
    $::south_end $::north_end $::core_x1]
  foreach end [list $::south_end $::north_end] {
    if {$end - $::backs > $::core_x1 + 1e-6} {
      error "a macro row is wider than the core"
    }
  }
}

# Ingress on the west edge and egress on the east edge, both within the band.
# The north edge takes the ring and scan ports over the north row, with clk
# and rst_n at its middle for the root of the tree.
proc place_plan_pins {} {
  set middle_x [expr {$::die_width / 2}]
  set top $::die_height

  place_pin -pin_name clk   -layer M5 -location [list $middle_x $top] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle_x + 2.0}] $top] -force_to_die_boundary
  place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle_x - 2.0}] $top] -force_to_die_boundary

  # Chains 0 to 6 are stitched in seven strips of equal flop count from west
  # to east, so each pair of scan pins stands over the middle of its strip.
  for {set chain 0} {$chain < 7} {incr chain} {
    set x [expr {$::core_x0 + ($chain + 0.5) * $::core_width / 7}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list [expr {$x - 1.0}] $top] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 1.0}] $top] -force_to_die_boundary
  }

  set edge_y0 [expr {$::band_y0 + 2.0}]
  set edge_y1 [expr {$::band_y1 - 2.0}]
  set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region "left:$edge_y0-$edge_y1"
  set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region "right:$edge_y0-$edge_y1"
  set_io_pin_constraint -pin_names [get_ports {ring_* scan_in[7] scan_out[7]}] \
    -region "top:[expr {0.08 * $::die_width}]-[expr {0.42 * $::die_width}]"

  # Pins stand at least 0.6 um apart, so that each edge's group spreads over
  # most of its span (71 west pins over 44.7 um) instead of packing next to
  # its logic, and leaves the SoC room to reach them.
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 0.6
}
