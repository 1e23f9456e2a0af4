# =============================================================================
# eco3_timing.tcl
# Slack queries shared by the recovery stages
# =============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Worst slack of any path through a cell, from its own pins
proc cell_slack {cell path_delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$path_delay]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# -----------------------------------------------------------------------------
# Endpoint histogram
# -----------------------------------------------------------------------------

set histogram_bins {0 15 30 50 100 200}

proc endpoint_slacks {path_delay} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $end slack]
  }
  return $slacks
}

proc histogram {slacks} {
  set counts [lrepeat [expr {[llength $::histogram_bins] + 1}] 0]
  foreach slack $slacks {
    set bin 0
    foreach edge $::histogram_bins {
      if {$slack < $edge} {
        break
      }
      incr bin
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
  }
  return $counts
}

proc report_histogram {label slacks} {
  set counts [histogram $slacks]
  set edges [concat -inf $::histogram_bins inf]
  puts "eco3: setup endpoint slack at SS, $label, [llength $slacks] endpoints"
  for {set bin 0} {$bin < [llength $counts]} {incr bin} {
    puts [format "eco3-histogram %-6s %6s to %-6s ps %7d" $label \
      [lindex $edges $bin] [lindex $edges [expr {$bin + 1}]] [lindex $counts $bin]]
  }
  return $counts
}

# -----------------------------------------------------------------------------
# Macro floor
# -----------------------------------------------------------------------------

# The SRAMs are timed from one typical view, so a layout may ask the
# recovery to keep a wider floor (ECO3_MACRO_FLOOR, ps) on every path that
# starts or ends at a macro and has it before the recovery. The cells of
# those paths are the combinational cones between the macros' signal pins
# and the registers, and the registers at their far ends, whose setup and
# clock-to-output change with their flavour. Each such cell keeps the smaller
# of the macro floor and its own slack before, so that no path through it
# falls below that.
proc sequential_or_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]}]
}

proc register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc macro_cone {block} {
  set cone [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend nets [list $net [expr {[$iterm isInputSignal] ? "in" : "out"}]]
    }
  }
  set seen [dict create]
  while {$nets ne {}} {
    lassign [lindex $nets 0] net way
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName],$way]} {
      continue
    }
    dict set seen [$net getName],$way 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($way eq "in" && ![$iterm isOutputSignal]) || ($way eq "out" && ![$iterm isInputSignal])} {
        continue
      }
      if {[sequential_or_block $inst]} {
        if {[register $inst]} {
          dict set cone [$inst getName] 1
        }
        continue
      }
      dict set cone [$inst getName] 1
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net isSpecial]} {
          continue
        }
        if {($way eq "in" && [$other isInputSignal]) || ($way eq "out" && [$other isOutputSignal])} {
          lappend nets [list $other_net $way]
        }
      }
    }
  }
  return [dict keys $cone]
}

# Setup slack at every signal pin of every macro: at an input the endpoint's,
# at an output the worst path that starts there
proc macro_pin_slacks {block} {
  set slacks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slack [get_property [get_pins $name] slack_max]
      if {$slack ne ""} {
        lappend slacks [list $name $slack]
      }
    }
  }
  return $slacks
}

proc cell_floor {name} {
  if {[info exists ::cell_floors] && [dict exists $::cell_floors $name]} {
    return [dict get $::cell_floors $name]
  }
  return $::slack_floor
}

# Pins that had the macro floor before and have lost it
proc macro_floor_misses {before_file} {
  set before [dict create]
  set handle [open $before_file]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set misses {}
  set kept 0
  foreach entry [macro_pin_slacks [ord::get_db_block]] {
    lassign $entry name slack
    if {![dict exists $before $name] || [dict get $before $name] < $::macro_floor} {
      continue
    }
    if {$slack < $::macro_floor} {
      lappend misses [format "%s %.1f" $name $slack]
    } else {
      incr kept
    }
  }
  puts "eco3: macro floor [format %.0f $::macro_floor] ps kept at $kept pins, lost at [llength $misses]"
  return $misses
}
