# =============================================================================
# spares.tcl
# Spare-cell groups for metal-only changes
# =============================================================================

# The kit has no 2:1 mux cell: AO22 with one of the group's inverters on the
# select builds one.
set spare_group {
  TIELOx1_ASAP7_75t_L  tie
  NAND2x1_ASAP7_75t_L  nand2_0
  NAND2x1_ASAP7_75t_L  nand2_1
  NOR2x1_ASAP7_75t_L   nor2_0
  NOR2x1_ASAP7_75t_L   nor2_1
  INVx1_ASAP7_75t_L    inv_0
  INVx1_ASAP7_75t_L    inv_1
  BUFx2_ASAP7_75t_L    buf
  AOI22x1_ASAP7_75t_L  aoi22
  OAI22x1_ASAP7_75t_L  oai22
  AO22x1_ASAP7_75t_L   ao22
  XOR2x1_ASAP7_75t_L   xor2
  SDFHx1_ASAP7_75t_L   flop_0
  SDFHx1_ASAP7_75t_L   flop_1
}

proc is_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|TIE)} [$master getName]]}]
}

# Group places on a grid of logic-cell counts: each time the bin with the most
# cells within reach that no group covers yet, until every cell is covered.
proc spare_places {block bin reach} {
  set bins {}
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
  }

  set reach_bins [expr {$reach / $bin}]
  set covers {}
  foreach place [dict keys $bins] {
    lassign $place bx by
    set near {}
    for {set dx -$reach_bins} {$dx <= $reach_bins} {incr dx} {
      for {set dy -$reach_bins} {$dy <= $reach_bins} {incr dy} {
        set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {$dx * $dx + $dy * $dy <= $reach_bins * $reach_bins && [dict exists $bins $other]} {
          lappend near $other
        }
      }
    }
    dict set covers $place $near
  }

  set uncovered $bins
  set places {}
  while {[dict size $uncovered] > 0} {
    set best ""
    set best_gain 0
    foreach place [lsort [dict keys $covers]] {
      set gain 0
      foreach other [dict get $covers $place] {
        if {[dict exists $uncovered $other]} {
          incr gain [dict get $uncovered $other]
        }
      }
      if {$gain > $best_gain} {
        set best $place
        set best_gain $gain
      }
    }
    foreach other [dict get $covers $best] {
      dict unset uncovered $other
    }
    lappend places $best
  }
  return $places
}

# Every input of a group is tied to the group's TIELO output, and the cells
# are dont-touch, so that repair neither removes nor resizes them.
proc add_spare_groups {block places bin} {
  set db [ord::get_db]
  set group 0
  foreach place $places {
    lassign $place bx by
    set x [expr {$bx * $bin + $bin / 2}]
    set y [expr {$by * $bin + $bin / 2}]
    set prefix [format "spare_%02d" $group]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    foreach {master_name role} $::spare_group {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$role eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$role ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    incr group
  }
  return $group
}

# Farthest logic cell from its nearest group centre, in database units
proc spare_reach {block groups} {
  set centres {}
  for {set index 0} {$index < $groups} {incr index} {
    set sum_x 0
    set sum_y 0
    foreach {master_name role} $::spare_group {
      lassign [[$block findInst [format "spare_%02d_%s" $index $role]] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {[llength $::spare_group] / 2}]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set farthest 0
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    set nearest -1
    lassign [$inst getLocation] x y
    foreach centre $centres {
      lassign $centre cx cy
      set reach [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest < 0 || $reach < $nearest} {
        set nearest $reach
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}
