# =============================================================================
# pdn.tcl
# Rails, M9 straps, M8 ties and macro connections
# =============================================================================

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M9 runs north and takes every rail by a stacked via. Each net repeats every
# 2.7 um, so the rail from a cell to its nearest stack is at most 1.35 um:
# the rails, not M9, set the static drop under the multiplier arrays. Every
# M9 strap is a pin.
set rail_width  0.018
set rail_pitch  0.54

set m9_width    0.288
set m9_pitch    2.7
set m9_offset   0.675

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -extend_to_boundary

# Stacks are two cuts wide, half the resistance of one, and still leave M3,
# M5 and M7 most of their tracks beside each strap. The grid builder packs
# V6 cuts 34 nm apart, under the 45 nm that the rules ask, so every cut layer
# of the stack is held to the V8 pitch of 98 nm.
set cut_pitch   0.098

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch [list $cut_pitch $cut_pitch]

# -----------------------------------------------------------------------------
# SRAM connections
# -----------------------------------------------------------------------------

# The SRAMs' supply stripes run east on M4 under the M9 straps, which reach
# them by stacked vias. A wider array would put an M4 piece as tall as the
# stripe (96 nm, an even multiple of the M4 width) into the layout.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} \
  -cells [lsearch -all -inline -glob $macro_cells fakeram*]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 1

# -----------------------------------------------------------------------------
# IFFT delay macro
# -----------------------------------------------------------------------------

# The 32x46 draws 6.7 mW at sign-off (its Liberty power plus the
# specification's 0.8 mW) on 6 by 17 um, and only two M9 straps of each net
# cross it: through those one-cut stacks alone its rails dropped 23 mV. So an
# M8 strap lies over each of its M4 stripes, meets the M9 straps in
# three-cut arrays, and takes the stripe's current through a row of one-cut
# stacks below.
set delay_strap 0.288

define_pdn_grid -name delay -macro -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeregfile_32x46}
add_pdn_stripe -grid delay -layer M8 -width $delay_strap -pitch 1.536 -spacing [expr {0.768 - $delay_strap}] \
  -offset 0.096 -starts_with GROUND
add_pdn_connect -grid delay -layers {M8 M9} -cut_pitch [list $cut_pitch $cut_pitch]
add_pdn_connect -grid delay -layers {M4 M9} -max_columns 1

pdngen -failed_via_report $::env(LOG_DIR)/2_floorplan_vias.rpt

# -----------------------------------------------------------------------------
# Delay macro stacks
# -----------------------------------------------------------------------------

# The grid builder makes no stacks between two parallel layers this far
# apart, so they are drawn here from the kit's one-cut vias, every 196 nm
# along each stripe, 0.3 um clear of the M9 stacks. Patches on M5 to M7 give
# each via pad the layer's least area, as the grid builder's own stacks have,
# and leave the 50 nm end keep-out of M6 between neighbours.
set stack_pitch 0.196
set stack_vias  {VIA45 VIA56 VIA67 VIA78}
set stack_fills {
  M5 0.024 0.096
  M6 0.072 0.032
  M7 0.032 0.096
}

# A horizontal pin stripe of a macro in R0 or MY, in die coordinates: its x
# span and the y of its middle.
proc pin_span {inst geometry} {
  set box [$inst getBBox]
  set y   [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
  if {[$inst getOrient] eq "MY"} {
    return [list [expr {[$box xMax] - [$geometry xMax]}] [expr {[$box xMax] - [$geometry xMin]}] $y]
  }
  return [list [expr {[$box xMin] + [$geometry xMin]}] [expr {[$box xMin] + [$geometry xMax]}] $y]
}

proc draw_stripe_stacks {inst} {
  set tech  [ord::get_db_tech]
  set m8    [$tech findLayer M8]
  set m9    [$tech findLayer M9]
  set dbu   [$tech getDbUnitsPerMicron]
  set pitch [expr {round($::stack_pitch * $dbu)}]
  set clear [expr {round(0.3 * $dbu)}]
  set stacks 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    set m8_straps {}
    set m9_straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[$box getTechLayer] eq $m9} {
          lappend m9_straps [list [$box xMin] [$box xMax]]
        } elseif {[$box getTechLayer] eq $m8} {
          lappend m8_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} {
          continue
        }
        lassign [pin_span $inst $geometry] x_low x_high y

        # The strap ends at its last M9 crossing: stacks stay under it.
        set span {}
        foreach strap $m8_straps {
          lassign $strap x0 y0 x1 y1
          if {$y > $y0 && $y < $y1 && $x1 - $x0 > $pitch} {
            set span [list [expr {max($x_low, $x0)}] [expr {min($x_high, $x1)}]]
          }
        }
        if {$span eq {}} {
          continue
        }
        lassign $span x_low x_high
        for {set x [expr {$x_low + $pitch}]} {$x < $x_high - $pitch / 2} {incr x $pitch} {
          set near 0
          foreach strap $m9_straps {
            lassign $strap x0 x1
            if {$x > $x0 - $clear && $x < $x1 + $clear} {
              set near 1
            }
          }
          if {$near} {
            continue
          }
          foreach via $::stack_vias {
            odb::dbSBox_create $swire [$tech findVia $via] $x $y STRIPE
          }
          foreach {layer width height} $::stack_fills {
            set dx [expr {round($width * $dbu / 2)}]
            set dy [expr {round($height * $dbu / 2)}]
            odb::dbSBox_create $swire [$tech findLayer $layer] \
              [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}] DRCFILL
          }
          incr stacks
        }
      }
    }
  }
  return $stacks
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    puts "pdn: [draw_stripe_stacks $inst] stacks on the stripes of [$inst getName]"
  }
}

# -----------------------------------------------------------------------------
# M8 ties
# -----------------------------------------------------------------------------

# M8 straps tie the M9 straps together across the logic band. With M8 in its
# grid, the grid builder stacks the rails only where an M8 shape lies, so the
# ties are drawn here instead. Each lies on a rail of its own net, narrow
# enough to clear the other net's stacks on the rails beside it, and joins
# every M9 strap of its net through the V8 cut of the stack beneath.
set m8_width    0.32
set m8_pitch    10.8

proc draw_m8_tie {net_name y_target} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set m8    [$tech findLayer M8]
  set net   [$block findNet $net_name]
  set core  [$block getCoreArea]
  set half  [expr {round($::m8_width * 500)}]

  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} {
        continue
      }
      if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($y - round($y_target * 1000))}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $y $box $swire]
      }
    }
  }
  if {$best eq {}} {
    error "no full-width $net_name rail near y = $y_target"
  }
  lassign $best distance y box swire
  odb::dbSBox_create $swire $m8 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}] STRIPE
  return [expr {$y / 1000.0}]
}

# The band runs from the top of the macros in the core's south half to the
# foot of those in its north half, or to the core's top edge where there are
# none.
set core_box  [[ord::get_db_block] getCoreArea]
set middle    [expr {([$core_box yMin] + [$core_box yMax]) / 2000.0}]
set macro_top 0
set band_top  [expr {[$core_box yMax] / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2000.0 < $middle} {
      set macro_top [expr {max($macro_top, [$box yMax] / 1000.0)}]
    } else {
      set band_top [expr {min($band_top, [$box yMin] / 1000.0)}]
    }
  }
}
set tie_y    [expr {$macro_top + 2.0}]
set tie_net  VDD
set ties     0
while {$tie_y < $band_top - 1.0} {
  draw_m8_tie $tie_net $tie_y
  incr ties
  set tie_net [expr {$tie_net eq "VDD" ? "VSS" : "VDD"}]
  set tie_y   [expr {$tie_y + $m8_pitch / 2}]
}
puts "pdn: $ties M8 ties across the logic band"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
