# =============================================================================
# views_sdc.tcl
# Stand-alone constraints of one mode and corner
# =============================================================================

source $::env(FLOW_DIR)/views_corner.tcl

set mode      $::env(VIEW_MODE)
set committed constraints/${design}_$mode.sdc
set written   $view_dir/${design}_${mode}_$corner.sdc
set model     $work_dir/${design}_model_$corner.sdc
set slacks    $work_dir/ports_${mode}_$corner

proc fail {message} {
  puts "views-sdc: FAIL $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

proc port_slacks {} {
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set row [list [get_full_name $port]]
    foreach side {slack_max slack_min} {
      set value [get_property $port $side]
      lappend row [expr {[string is double -strict $value] && abs($value) < 1e20
                         ? [format %.4f $value] : $value}]
    }
    lappend rows $row
  }
  return [lsort -index 0 $rows]
}

proc write_rows {file_name rows} {
  set handle [open $file_name w]
  foreach row $rows {
    puts $handle $row
  }
  close $handle
}

proc read_rows {file_name} {
  set handle [open $file_name]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  return $rows
}

# -----------------------------------------------------------------------------
# Check of a written file
# -----------------------------------------------------------------------------

# Port slacks as read, then with scan_en free. OpenSTA passes no clock
# through a clock gate whose test enable is held at 1, so in shift most
# ports are untimed as read, and only the second reading times them.
proc free_slacks {file_name} {
  unset_case_analysis [get_ports scan_en]
  write_rows $file_name [port_slacks]
}

# Worst difference and untimed ports of two readings. The timer keeps times
# in single precision, which leaves about a thousandth of a ps at 10 ns.
proc compare {expected found label} {
  if {[llength $expected] != [llength $found]} {
    fail "$label: [llength $found] ports against [llength $expected] of the committed file"
  }
  set worst 0.0
  set differing {}
  set untimed {}
  foreach old $expected new $found {
    set port [lindex $old 0]
    if {$port ne [lindex $new 0]} {
      fail "$label: port lists differ at $port and [lindex $new 0]"
    }
    set timed 0
    foreach a [lrange $old 1 end] b [lrange $new 1 end] {
      set numbers [expr {[string is double -strict $a] && [string is double -strict $b]
                         && abs($a) < 1e20 && abs($b) < 1e20}]
      if {$numbers && abs($a - $b) <= 0.01} {
        set worst [expr {max($worst, abs($a - $b))}]
        set timed 1
      } elseif {$a ne $b} {
        lappend differing $port
      }
    }
    if {!$timed} {
      lappend untimed $port
    }
  }
  set differing [lsort -unique $differing]
  if {[llength $differing]} {
    fail "$label: [llength $differing] ports differ from the committed file's slacks,\
      such as [lrange $differing 0 2]"
  }
  return [list $worst $untimed]
}

# The stand-alone form must time every port as the committed file does with
# the sign-off helper. A port that neither file times proves nothing, so the
# result counts such ports, and a reading with every port untimed fails.
if {$::env(VIEW_STEP) eq "check"} {
  read_sdc $written
  set found [port_slacks]
  write_rows $slacks.written $found
  lassign [compare [read_rows $slacks.committed] $found "[file tail $written] as read"] \
    worst untimed

  free_slacks $slacks.written_free
  lassign [compare [read_rows $slacks.committed_free] [read_rows $slacks.written_free] \
    "[file tail $written] with scan_en free"] worst_free untimed_free
  if {[llength $untimed_free] == [llength $found]} {
    fail "no port of [file tail $written] is timed"
  }

  puts [format "views-sdc: PASS %s times %d ports as %s, within %.4f ps, and %d with scan_en free, within %.4f ps%s" \
    [file tail $written] [expr {[llength $found] - [llength $untimed]}] $committed $worst \
    [expr {[llength $found] - [llength $untimed_free]}] $worst_free \
    [expr {[llength $untimed_free] ? " ([llength $untimed_free] untimed, such as [lrange $untimed_free 0 2])" : ""}]]
  exit 0
}

# -----------------------------------------------------------------------------
# Committed constraints
# -----------------------------------------------------------------------------

# The project's files are inlined, each without its banner. A continued line
# would hide a command from the rewrite below, so none is taken.
proc sdc_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle]] \n]
  close $handle

  set rules [lsearch -all -regexp $lines {^# =+$}]
  if {[llength $rules] >= 2 && [lindex $rules 0] == 0} {
    set lines [lrange $lines [expr {[lindex $rules 1] + 1}] end]
  }

  set result {}
  foreach line $lines {
    if {[string index $line end] eq "\\"} {
      fail "$path continues a line: $line"
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      lappend result "# Read from $inner" {*}[sdc_lines $inner]
    } else {
      lappend result $line
    }
  }
  return $result
}

set lines [sdc_lines $committed]

# Each variable that holds the helper's words for a clock
set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set references $name $clock
  }
}
if {![dict size $references]} {
  fail "$committed takes no port reference from the sign-off helper"
}

# Read as sign-off reads it
set ::env(SIGNOFF_MODE) $mode
read_sdc $committed
write_rows $slacks.committed [port_slacks]

# -----------------------------------------------------------------------------
# Reference arrivals
# -----------------------------------------------------------------------------

# The helper counts each budget from the clock arrival at one register, the
# one nearest the clock's mean at every corner. The delays written out add
# that register's late arrival to the -max delays and its early arrival to
# the -min ones, which is how the timer applies -reference_pin.
proc measure_references {clocks} {
  set arrivals {}
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      fail "the helper gives no reference register for $clock"
    }
    set pin   [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set mean  [mean_clock_arrival $clock]
    foreach value [list $early $late $mean] {
      if {![string is double -strict $value]} {
        fail "no clock arrival for $clock at [get_full_name $pin]"
      }
    }
    dict set arrivals $clock [list [get_full_name $pin] $early $late $mean]
  }
  return $arrivals
}

set arrivals [measure_references [lsort -unique [dict values $references]]]

# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------

proc reference_block {arrivals corner mode} {
  set block [list \
    "# Port budgets count from the clock arrival at a reference register, the" \
    "# one nearest the mean arrival of the clock's flops. Its early and late" \
    "# arrivals at $corner, with the derates of this file, are set below in ps." \
    "# The register and the mean are given for each clock."]
  if {$mode eq "shift"} {
    lappend block \
      "# OpenSTA passes no clock through a clock gate whose test enable is held" \
      "# at 1, so in this mode the mean counts only the flops outside gates."
  }
  dict for {clock entry} $arrivals {
    lassign $entry pin early late mean
    lappend block [format "#   %-9s mean %7.2f, %s" $clock $mean $pin]
  }
  lappend block ""
  dict for {clock entry} $arrivals {
    lassign $entry pin early late mean
    lappend block [format "%-30s %9.4f" "set ${clock}_reference_early" $early]
    lappend block [format "%-30s %9.4f" "set ${clock}_reference_late" $late]
  }
  return $block
}

# A port delay taken from the helper, with its reference as numbers
proc port_delay {line references} {
  set pattern {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$}
  if {![regexp $pattern $line -> indent command gap name side value ports]} {
    return ""
  }
  if {![dict exists $references $name] || [string index $value 0] eq "\["} {
    return ""
  }
  set clock [dict get $references $name]
  set edge  [expr {$side eq "max" ? "late" : "early"}]
  set sign  [expr {$command eq "set_input_delay" ? "+" : "-"}]
  return "$indent$command$gap-clock $clock -$side \[expr {$value $sign \$${clock}_reference_$edge}\] $ports"
}

# for_model drops the input drivers
proc rewrite {lines references arrivals corner mode for_model} {
  set result {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\S*/opt/signoff/sdc\.tcl\s*$} $line]} {
      lappend result {*}[reference_block $arrivals $corner $mode]
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
      continue
    }
    if {$for_model && [regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    set delay [port_delay $line $references]
    if {$delay ne ""} {
      lappend result $delay
      continue
    }
    set line [string map {{[info exists ::env(SIGNOFF_MODE)]} {$::scan_held_off}} $line]
    foreach word {at_mean_arrival mean_clock_arrival /opt/signoff ::env(} {
      if {[string first $word $line] >= 0} {
        fail "cannot write a stand-alone form of: $line"
      }
    }
    foreach name [dict keys $references] {
      if {[regexp "\\\$$name\\M" $line]} {
        fail "cannot write a stand-alone form of: $line"
      }
    }
    lappend result $line
  }

  # Blank lines left where the helper's were
  return [string trim [regsub -all {\n{3,}} [join $result \n] "\n\n"]]
}

# Comment lines of at most 78 characters
proc comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines \n]
}

proc banner {file_name description} {
  set rule "# [string repeat = 78]"
  return [join [list $rule "# $file_name" "# $description" $rule] \n]
}

set origin [comment "Written by flow/views_sdc.tcl from $committed and\
  $::env(VIEW_ORIGIN). Do not edit: rerun make views."]

proc write_sdc_file {file_name description origin switches body} {
  set handle [open $file_name w]
  puts $handle [banner [file tail $file_name] $description]
  puts $handle ""
  puts $handle $origin
  puts $handle ""
  puts $handle [join $switches \n]
  puts $handle ""
  puts $handle $body
  close $handle
}

# Switches as sign-off reads the file
set switches [list \
  "# Sign-off's reading: the tree is built, and scan_en is held at 0 in" \
  "# functional mode." \
  "set ::clock_tree_built 1" \
  "set ::scan_held_off    1"]
if {$mode eq "func"} {
  lappend switches "set ::scan_shift       0"
}
set descriptions {
  func  "Functional-mode constraints"
  shift "Scan-shift constraints"
}
set description "[dict get $descriptions $mode] at $corner, stand-alone"

write_sdc_file $written $description $origin $switches \
  [rewrite $lines $references $arrivals $corner $mode 0]
if {$mode ne "func"} {
  free_slacks $slacks.committed_free
  exit 0
}

# -----------------------------------------------------------------------------
# Timing model constraints
# -----------------------------------------------------------------------------

# No input driving cells, which the model would count into every arc of the
# clock port, and scan_en free, so that the model keeps the shift arcs.
write_sdc_file $model "Constraints of the $corner timing model" $origin \
  [list "set ::clock_tree_built 1" "set ::scan_held_off    0" "set ::scan_shift       0"] \
  [rewrite $lines $references $arrivals $corner $mode 1]

# -----------------------------------------------------------------------------
# Clock latency
# -----------------------------------------------------------------------------

# Registers on the paths of the clocked data ports, as timed in functional
# mode. Clock, reset and scan enable pins are left out: the resets are bounded
# by a maximum delay and scan_en is held.
set unclocked {clk ring_clk rst_n ring_rst_n scan_en}
set port_cells {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $unclocked} {
    foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
    if {[get_property $pin direction] eq "input"} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Each sink's latency is midway between its early and late arrival. Latest
# is the largest late arrival, which the insertion cap counts.
proc summary {pins} {
  set middles {}
  set latest 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend middles [expr {($early + $late) / 2}]
    set latest [expr {max($latest, $late)}]
  }
  if {![llength $middles]} {
    fail "a group of clock sinks is empty"
  }
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  return [format "%6d %8.2f %8.2f %8.2f %8.2f" [llength $middles] \
    [tcl::mathfunc::min {*}$middles] $mean [tcl::mathfunc::max {*}$middles] $latest]
}

set report [open $view_dir/${design}_clocks_$corner.rpt w]
puts $report [comment "Clock latency at $corner in ps, written by flow/views_sdc.tcl from\
  $::env(VIEW_ORIGIN). Sinks are flop and SRAM clock pins, and clock gates are\
  not sinks. Each latency is midway between early and late arrival, and latest\
  is the largest late arrival, with the 5% derate. Port registers are those on\
  the paths of clocked data ports in functional mode."]
puts $report [format "%-9s %-15s %6s %8s %8s %8s %8s" clock group count min mean max latest]
foreach clock {clk ring_clk} {
  set sinks {}
  set flops {}
  set ports {}
  set macro_ports 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    lappend sinks $pin
    if {$master ni $macros} {
      lappend flops $pin
    }
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend ports $pin
      if {$master in $macros} {
        incr macro_ports
      }
    }
  }
  puts $report [format "%-9s %-15s %s" $clock port_registers [summary $ports]]
  puts $report [format "%-9s %-15s %s" $clock flops [summary $flops]]
  puts $report [format "%-9s %-15s %s" $clock all_sinks [summary $sinks]]
  puts $report [format "%-9s %-15s %6d" $clock port_macros $macro_ports]
}
dict for {clock entry} $arrivals {
  lassign $entry pin early late mean
  puts $report [format "%-9s %-15s %.4f %.4f %.4f %s" $clock reference $early $late $mean $pin]
}
close $report

free_slacks $slacks.committed_free
