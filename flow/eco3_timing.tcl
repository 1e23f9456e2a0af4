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
