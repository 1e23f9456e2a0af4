# =============================================================================
# grade_budget.tcl
# Setup endpoints and budgets of a layout at a trial clock
# =============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "grade-budget: FAIL $message"
  exit 1
}

set period     [env_or GRADE_PERIOD 833]
set layout_dir [env_or GRADE_LAYOUT build/eco2/build/flow]
set def_file   [env_or GRADE_DEF $layout_dir/6_final.def]
set spef_file  [env_or GRADE_SPEF $layout_dir/6_final.spef]
set committed  [env_or GRADE_SDC constraints/clarinet_srs_func.sdc]
set out_dir    [env_or GRADE_OUT build/grade_plan]
set threads    [env_or GRADE_THREADS 4]
set scan_en    [env_or GRADE_SCAN_EN held]
set run_name   [env_or GRADE_NAME $period]
set platform   $::env(FLOW_HOME)/platforms/asap7
set macros     {fakeram_256x128 fakeram7_256x32 fakeregfile_32x46}
set bins       {0 15 30 50 100 200}

# The default paths, and the sign-off helper that the SDC sources, take the
# project root as the working directory.
if {![file isdirectory constraints] || ![file isdirectory scripts]} {
  fail "run from the project root, not [pwd]"
}
if {![string is double -strict $period] || $period <= 0} {
  fail "GRADE_PERIOD=$period is not a period in ps"
}
if {$scan_en ni {held free}} {
  fail "GRADE_SCAN_EN=$scan_en is neither held nor free"
}
foreach file [list $def_file $spef_file $committed] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out_dir

# =============================================================================
# Constraints at the trial period
# =============================================================================

set handle [open $committed]
set text [read $handle]
close $handle

set period_line {(?n)^(set clk_period \[expr \{\$::scan_shift \? 10000 : )([0-9.]+)(\}\])$}
set found [regexp -all $period_line $text]
if {$found != 1} {
  fail "$committed sets the functional clk period $found times in the expected form, not once"
}
regexp $period_line $text -> head committed_period tail
set sdc_file $out_dir/clarinet_srs_func_$run_name.sdc
set handle [open $sdc_file w]
puts $handle "# Written by scripts/grade_budget.tcl from $committed, with the functional"
puts $handle "# clk period of $committed_period ps set to $period ps. Do not edit."
puts -nonewline $handle [regsub $period_line $text "\\1$period\\3"]
close $handle

# =============================================================================
# Design at SS
# =============================================================================

set_thread_count $threads

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
               asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32
               fakeregfile_32x46} {
    read_lef $platform/lef/$lef.lef
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $def_file
  read_spef $spef_file

  # Sign-off holds scan_en at 0. The flow leaves it free, so that its
  # repair also sees the shift paths.
  set ::clock_tree_built 1
  if {$scan_en eq "held"} {
    set ::env(SIGNOFF_MODE) func
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot load the design: $message"
}

set read_period [get_property [get_clocks clk] period]
if {abs($read_period - $period) > 0.001} {
  fail "clk has a period of $read_period ps after reading $sdc_file, not $period ps"
}

# Every driver with a load must carry the extraction's wire. Drivers without
# one (spare cells, unused full-adder carries) are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set listed_count -1
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set listed_count $count
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    if {$count != 0} {
      fail "$count drivers are partially unannotated in $spef_file"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {$listed_count != [llength $unannotated]} {
  fail "the annotation report counts $listed_count drivers and lists [llength $unannotated]"
}
set loaded 0
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name is not found by name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
if {$loaded} {
  fail "$loaded drivers with loads have no wire in $spef_file"
}

# =============================================================================
# Path helpers
# =============================================================================

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc pin_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $::macros} {
    return sram
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return register
}

proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

proc top_unit {name} {
  set head [lindex [split $name ./] 0]
  if {[regexp {^u_[A-Za-z0-9_]+$} $head]} {
    return $head
  }
  return top
}

# A clock gate belongs to the unit of most of the registers it clocks. The
# walk passes the tree's buffers, inverters and lower gates.
proc gated_unit {gate_cell} {
  set gate [get_full_name $gate_cell]
  if {[info exists ::gate_units($gate)]} {
    return $::gate_units($gate)
  }
  set counts {}
  set frontier [get_pins -of_objects $gate_cell -filter "direction == output"]
  set steps 0
  while {[llength $frontier]} {
    if {[incr steps] > 30} {
      fail "the tree below $gate is deeper than 30 cells"
    }
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[is_buffer $master] || [string match ICG* $master]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } else {
          dict incr counts [top_unit [get_full_name $cell]]
        }
      }
    }
    set frontier $next
  }
  if {![dict size $counts]} {
    fail "clock gate $gate clocks no register"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set ::gate_units($gate) $best
  return $best
}

proc stem {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z][A-Za-z0-9_]*$} $name {} name
  regsub {/[A-Za-z]+$} $name {} name
  return $name
}

set start_words {register register sram {SRAM output} port {input port}}
set end_words   {register register sram {SRAM input} port {output port}}

proc path_type {end start_kind end_kind} {
  if {[$end is_path_delay]} {
    return "max-delay bound"
  }
  if {$end_kind eq "gate"} {
    return "clock-gate enable"
  }
  return "[dict get $::start_words $start_kind] to [dict get $::end_words $end_kind]"
}

proc path_unit {start_pin end_pin start_kind end_kind} {
  switch $end_kind {
    port {
      return [top_unit [get_full_name $start_pin]]
    }
    gate {
      return [gated_unit [get_cells -of_objects $end_pin]]
    }
    default {
      return [top_unit [get_full_name $end_pin]]
    }
  }
}

proc report_target {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [get_ports [get_full_name $pin]]
  }
  return $pin
}

# Clock reconvergence credit as the timer reports it for the worst path to
# one endpoint. Its slack must be the path's own, or another path was read.
proc path_crpr {from_options end_pin slack} {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$from_options -to [report_target $end_pin] -format json
  set json [sta::redirect_string_end]
  if {![regexp {"crpr": ([-+0-9.eE]+)} $json -> crpr]
      || ![regexp {"slack": ([-+0-9.eE]+)} $json -> reported]} {
    fail "no crpr or slack in the timer's report of [get_full_name $end_pin]"
  }
  if {abs([ps $reported] - $slack) > 0.05} {
    fail "the timer reports [get_full_name $end_pin] at [ps $reported] ps, the path at $slack ps"
  }
  return [ps $crpr]
}

# Figures of one path in ps. Launch is the clock arrival at the start
# register, or the port arrival, which holds the reference register's clock
# and the external delay. Start delay is clock to output. Skew is the capture
# clock with its reconvergence credit less the launch clock.
proc path_figures {end} {
  set path   [$end path]
  set points [get_property $end points]
  set first  [lindex $points 0]
  set start_pin [$first pin]
  set end_pin   [[lindex $points end] pin]
  set start_kind [pin_kind $start_pin]
  set end_kind   [pin_kind $end_pin]
  set slack [ps [$end slack]]

  set clock_pin ""
  if {$start_kind ne "port"} {
    set pins [$path pins]
    set start_name [get_full_name $start_pin]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_name]
    set clock_pin [lindex $pins [expr {$index + 1}]]
    if {$index < 0 || $clock_pin eq ""} {
      fail "no launch clock pin behind $start_name"
    }
  }

  set cell_delay 0.0
  set wire_delay 0.0
  set cells {}
  set buffers 0
  set previous [ps [$first arrival]]
  foreach point [lrange $points 1 end] {
    set pin  [$point pin]
    set time [ps [$point arrival]]
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
      set cell_delay [expr {$cell_delay + $time - $previous}]
      set cell [get_cells -of_objects $pin]
      if {[lindex $cells end] ne [get_full_name $cell]} {
        lappend cells [get_full_name $cell]
        if {[is_buffer [get_property $cell ref_name]]} {
          incr buffers
        }
      }
    } else {
      set wire_delay [expr {$wire_delay + $time - $previous}]
    }
    set previous $time
  }
  set arrival [ps [$end data_arrival_time]]
  if {abs($previous - $arrival) > 0.01} {
    fail "the points of the path to [get_full_name $end_pin] end at $previous ps, not $arrival ps"
  }

  return [dict create \
    slack $slack start [get_full_name $start_pin] end [get_full_name $end_pin] end_pin $end_pin \
    start_kind $start_kind end_kind $end_kind \
    type [path_type $end $start_kind $end_kind] \
    unit [path_unit $start_pin $end_pin $start_kind $end_kind] \
    depth [llength $cells] buffers $buffers \
    clock_pin $clock_pin first_arrival [ps [$first arrival]] \
    launch [ps [$first arrival]] start_delay 0.0 cell_delay $cell_delay wire_delay $wire_delay \
    arrival $arrival capture [ps [$end target_clk_delay]] crpr "" skew "" \
    margin [ps [$end margin]] required [ps [$end data_required_time]]]
}

# The timer frees its path ends when a pin's arrival is read, so the launch
# clock is added after every path of a search has been read.
proc add_launch {figures} {
  set clock_pin [dict get $figures clock_pin]
  if {$clock_pin eq ""} {
    return $figures
  }
  set launch [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $launch]} {
    fail "no clock arrival at [get_full_name $clock_pin]"
  }
  dict set figures launch $launch
  dict set figures start_delay [expr {[dict get $figures first_arrival] - $launch}]
  return $figures
}

proc worst_path_end {options} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# A new search frees the path ends of the last one, so the figures are taken
# before the timer's own report is read.
proc detailed_figures {from_options to_objects} {
  set options $from_options
  if {[llength $to_objects]} {
    lappend options -to $to_objects
  }
  set end [worst_path_end $options]
  if {$end eq ""} {
    return ""
  }
  set figures [add_launch [path_figures $end]]
  set crpr [path_crpr $from_options [dict get $figures end_pin] [dict get $figures slack]]
  dict set figures crpr $crpr
  if {[dict get $figures start_kind] ne "port"} {
    dict set figures skew [expr {[dict get $figures capture] + $crpr - [dict get $figures launch]}]
  }
  return $figures
}

proc append_report {file_name title from_options end_pin} {
  set handle [open $file_name a]
  puts $handle "\n# $title"
  close $handle
  sta::redirect_file_append_begin $file_name
  report_checks -path_delay max {*}$from_options -to [report_target $end_pin] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
}

proc number {value {format %.1f}} {
  if {$value eq ""} {
    return -
  }
  return [format $format $value]
}

proc path_lines {label figures} {
  set lines {}
  dict with figures {
    lappend lines [format "  %-8s slack %7.1f ps, %s" $label $slack $type]
    lappend lines "           start $start"
    lappend lines "           end   $end"
    lappend lines [format "           depth %d cells (%d buffers or inverters), launch %s, start delay %s,\
      cells %.1f, wires %.1f, arrival %.1f" \
      $depth $buffers [number $launch] [number $start_delay] $cell_delay $wire_delay $arrival]
    lappend lines [format "           capture %s, crpr %s, skew %s, setup or external %.1f, required %.1f" \
      [number $capture] [number $crpr] [number $skew] $margin $required]
  }
  return $lines
}

proc write_lines {file_name lines} {
  set handle [open $file_name w]
  puts $handle [join $lines \n]
  close $handle
}

# =============================================================================
# Setup endpoints
# =============================================================================

set worst_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set name  [get_full_name [get_property $end endpoint]]
  set slack [ps [$end slack]]
  if {![dict exists $worst_ends $name] || $slack < [lindex [dict get $worst_ends $name] 0]} {
    dict set worst_ends $name [list $slack $end]
  }
}
if {![dict size $worst_ends]} {
  fail "the timer found no setup endpoint"
}
set design_worst [tcl::mathfunc::min {*}[lmap {name entry} $worst_ends {lindex $entry 0}]]

# Histogram
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
dict for {name entry} $worst_ends {
  set slack [lindex $entry 0]
  set bin 0
  foreach edge $bins {
    if {$slack < $edge} {
      break
    }
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
}

set edges [concat -inf $bins inf]
set reading "clk $period ps, scan_en [expr {$scan_en eq "held" ? "held at 0" : "free"}], $def_file with $spef_file"
set lines [list "# Setup endpoint slack at SS, [dict size $worst_ends] endpoints" "# $reading"]
for {set bin 0} {$bin < [llength $counts]} {incr bin} {
  lappend lines [format "%6s to %-6s ps %7d" [lindex $edges $bin] [lindex $edges $bin+1] [lindex $counts $bin]]
}
write_lines $out_dir/histogram_$run_name.rpt $lines
puts [join $lines \n]

# Endpoints below 0, grouped by unit and path type
set groups {}
set failing {}
dict for {name entry} $worst_ends {
  lassign $entry slack end
  if {$slack >= 0} {
    continue
  }
  lappend failing [path_figures $end]
}
set failing [lmap figures $failing {add_launch $figures}]
foreach figures $failing {
  dict lappend groups [list [dict get $figures unit] [dict get $figures type]] $figures
}

set lines [list "# Setup endpoints below 0 ps at SS: slack, unit, type, depth, start, end" "# $reading"]
set ordered {}
foreach figures $failing {
  lappend ordered [list [dict get $figures slack] $figures]
}
foreach pair [lsort -real -index 0 $ordered] {
  set figures [lindex $pair 1]
  lappend lines [format "%8.1f  %-14s %-26s %3d  %s  %s" [dict get $figures slack] \
    [dict get $figures unit] [dict get $figures type] [dict get $figures depth] \
    [dict get $figures start] [dict get $figures end]]
}
write_lines $out_dir/endpoints_$run_name.rpt $lines

# =============================================================================
# Groups
# =============================================================================

set rows {}
dict for {key members} $groups {
  set pairs {}
  set total 0.0
  foreach member $members {
    lappend pairs [list [dict get $member slack] $member]
    set total [expr {$total + [dict get $member slack]}]
  }
  set sorted [lmap pair [lsort -real -index 0 $pairs] {lindex $pair 1}]
  lappend rows [list [dict get [lindex $sorted 0] slack] $key $sorted $total]
}
set rows [lmap row [lsort -real -index 0 $rows] {lrange $row 1 end}]

# Clock is the median of capture less launch arrival, without the
# reconvergence credit, over the group's register starts.
set summary [list "# Setup endpoints below 0 ps at SS by unit and path type" "# $reading" \
  "# clock: median capture less launch clock arrival of register starts, without crpr" \
  [format "%-16s %-26s %6s %9s %9s %11s %7s" unit type count worst median total clock]]
set details {}
set group_paths $out_dir/group_paths_$run_name.rpt
file delete $group_paths
foreach row $rows {
  lassign $row key sorted total
  lassign $key unit type
  set worst   [lindex $sorted 0]
  set typical [lindex $sorted [expr {[llength $sorted] / 2}]]
  set offsets {}
  foreach member $sorted {
    if {[dict get $member start_kind] ne "port"} {
      lappend offsets [expr {[dict get $member capture] - [dict get $member launch]}]
    }
  }
  set clock -
  if {[llength $offsets]} {
    set clock [format %.1f [lindex [lsort -real $offsets] [expr {[llength $offsets] / 2}]]]
  }
  lappend summary [format "%-16s %-26s %6d %9.1f %9.1f %11.1f %7s" $unit $type [llength $sorted] \
    [dict get $worst slack] [dict get $typical slack] $total $clock]

  lappend details "" "$unit, $type: [llength $sorted] endpoints"
  foreach label {worst median} member [list $worst $typical] {
    set figures [detailed_figures {} [report_target [dict get $member end_pin]]]
    if {$figures eq "" || abs([dict get $figures slack] - [dict get $member slack]) > 0.05} {
      fail "the $label path to [dict get $member end] is not found again"
    }
    lappend details {*}[path_lines $label $figures]
    append_report $group_paths "$unit, $type, $label" {} [dict get $figures end_pin]
  }

  foreach side {end start} {
    set stems {}
    foreach member $sorted {
      dict incr stems [stem [dict get $member $side]]
    }
    set stems [lsort -stride 2 -index 1 -integer -decreasing $stems]
    set text {}
    foreach {name count} [lrange $stems 0 15] {
      lappend text "$name $count"
    }
    if {[dict size $stems] > 8} {
      lappend text "[expr {[dict size $stems] - 8}] more"
    }
    lappend details "  ${side}s: [join $text {, }]"
  }
}
write_lines $out_dir/groups_$run_name.rpt [concat $summary $details]
puts [join $summary \n]

# =============================================================================
# Budgets
# =============================================================================

set ifft_delay  [get_cells u_ifft.u_stage1.u_delay.u_macro]
set corner_turn [get_cells -filter "ref_name == fakeram_256x128" u_corner_turn.*]
set history     [get_cells -filter "ref_name == fakeram_256x128" u_back_end.u_history.*]
set base_seq    [get_cells u_ls_estimate.u_bseq_sram.u_macro]

# Instance names hold brackets, which a pattern would take as a set, so pins
# are matched by their own name.
proc macro_pins {cells patterns} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    set name [lindex [split [get_full_name $pin] /] end]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# Each budget is the worst path from the first objects to the second. An
# empty list leaves that side open.
set stage1     u_ifft.u_stage1
set ls         u_ls_estimate
set accum      u_back_end.u_accum
set budgets [list \
  "IFFT first stage, delay macro to butterfly" \
    [list -from $ifft_delay] \
    [get_cells "$stage1.write_i* $stage1.write_q* $stage1.out_i* $stage1.out_q*"] \
  "LS multiplier, first stage" \
    [list -from [get_cells "$ls.a_* $ls.x_*"]] \
    [get_cells "$ls.high_* $ls.low_*"] \
  "LS multiplier, second stage" \
    [list -from [get_cells "$ls.high_* $ls.low_*"]] \
    [get_cells "$ls.ls_i* $ls.ls_q*"] \
  "accumulator add and saturation" \
    [list -from [get_cells $accum.stage_*]] \
    [get_cells "$accum.g_slot* $accum.sum_value*"] \
  "accumulator operand read" \
    [list -from [get_cells $accum.g_slot*]] \
    [get_cells $accum.stage_operand*] \
  "corner-turn SRAM read data" \
    [list -from $corner_turn] {} \
  "base-sequence SRAM read data" \
    [list -from $base_seq] {} \
  "history SRAM read data" \
    [list -from $history] {} \
  "corner-turn SRAM address"       {} [macro_pins $corner_turn addr_in*] \
  "corner-turn SRAM data"          {} [macro_pins $corner_turn wd_in*] \
  "corner-turn SRAM enables"       {} [macro_pins $corner_turn {ce_in we_in}] \
  "base-sequence SRAM address"     {} [macro_pins $base_seq addr_in*] \
  "base-sequence SRAM data"        {} [macro_pins $base_seq wd_in*] \
  "base-sequence SRAM enables"     {} [macro_pins $base_seq {ce_in we_in}] \
  "IFFT delay macro read address"  {} [macro_pins $ifft_delay raddr_in*] \
  "IFFT delay macro write address" {} [macro_pins $ifft_delay waddr_in*] \
  "IFFT delay macro data"          {} [macro_pins $ifft_delay {wdata_in* wmask_in*}] \
  "IFFT delay macro enables"       {} [macro_pins $ifft_delay {ren_in wen_in}] \
  "history SRAM address"           {} [macro_pins $history addr_in*] \
  "history SRAM data"              {} [macro_pins $history wd_in*] \
  "history SRAM enables"           {} [macro_pins $history {ce_in we_in}] \
  "west inputs to registers" \
    [list -from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser*}]] {} \
  "west output s_axis_tready"      {} [get_ports s_axis_tready] \
  "east input m_axis_tready" \
    [list -from [get_ports m_axis_tready]] {} \
  "east outputs"                   {} [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]]

set lines [list "# Budget paths at SS, worst path of each" "# $reading"]
set paths_file $out_dir/budget_paths_$run_name.rpt
file delete $paths_file
foreach {label from_options to_objects} $budgets {
  foreach {option objects} [concat $from_options [list -to $to_objects]] {
    if {$option eq "-to" && $objects eq "" && [llength $from_options]} {
      continue
    }
    if {![llength $objects]} {
      fail "budget \"$label\": $option names no object"
    }
  }
  set figures [detailed_figures $from_options $to_objects]
  if {$figures eq ""} {
    fail "budget \"$label\" has no timed path"
  }
  lappend lines "" $label {*}[path_lines worst $figures]
  append_report $paths_file $label $from_options [dict get $figures end_pin]
}
write_lines $out_dir/budgets_$run_name.rpt $lines

# =============================================================================
# Trial threshold swap
# =============================================================================

# Logic cells on the worst path of every endpoint below 0 ps take their SLVT
# twin, round by round, on the same wires. Flops and clock gates keep their
# flavour, as in the flow, and hold buffers keep theirs because no fast
# corner is read here. The layout is not written.
set rounds [env_or GRADE_TRIAL_ROUNDS 6]
set kept   {^(SDF|DFF|DHL|DLL|ICG)}

proc flavour_counts {} {
  set counts {L 0 R 0 SL 0}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc slvt_share {counts} {
  return [expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}]
}

proc failing_ends {} {
  return [find_timing_paths -path_delay max -slack_max -1e-15 -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
}

set before [flavour_counts]
set lines [list "# Trial SLVT swap on the worst path of every endpoint below 0 ps" "# $reading" \
  [format "before: SLVT %.1f%% of %d cells" [slvt_share $before] \
    [expr {[dict get $before L] + [dict get $before R] + [dict get $before SL]}]] \
  [format "%-6s %8s %8s %10s %8s" round failing worst total swapped]]

set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
  set candidates {}
  set worst 0.0
  set total 0.0
  set ends [failing_ends]
  foreach end $ends {
    set slack [ps [$end slack]]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    foreach point [get_property $end points] {
      set pin [$point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell   [get_cells -of_objects $pin]
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[regexp $kept $master] || [string match hold* $name]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
        dict set candidates $name [list $cell ${base}SL]
      }
    }
  }
  set count [llength $ends]
  foreach {name entry} $candidates {
    lassign $entry cell master
    set twin [get_lib_cells -quiet */$master]
    if {$twin eq ""} {
      fail "no SLVT twin $master for $name"
    }
    replace_cell $cell [lindex $twin 0]
  }
  lappend lines [format "%-6d %8d %8.1f %10.1f %8d" $round $count $worst $total [dict size $candidates]]
  incr swapped [dict size $candidates]
  if {![dict size $candidates]} {
    break
  }
}

set ends [failing_ends]
set worst 0.0
set total 0.0
set remaining {}
set worst_pin ""
foreach end $ends {
  set slack [ps [$end slack]]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_property $end endpoint]
  }
  set total [expr {$total + $slack}]
  dict incr remaining [stem [get_full_name [get_property $end endpoint]]]
}
set ends [llength $ends]
set trial_paths $out_dir/trial_slvt_paths_$run_name.rpt
file delete $trial_paths
if {$worst_pin ne ""} {
  append_report $trial_paths "worst path after the trial swap" {} $worst_pin
}
set after [flavour_counts]
lappend lines [format "%-6s %8d %8.1f %10.1f %8s" after $ends $worst $total -] \
  [format "after: %d cells swapped, SLVT %.1f%% of %d cells" $swapped [slvt_share $after] \
    [expr {[dict get $after L] + [dict get $after R] + [dict get $after SL]}]]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $remaining] {
  lappend lines "  left below 0 ps: $name $count"
}
write_lines $out_dir/trial_slvt_$run_name.rpt $lines
puts [join $lines \n]

puts [format "grade-budget: clk %s ps, %d endpoints, worst %.1f ps, %d below 0 ps in %d groups,\
  %d below 0 ps after the trial swap" $period [dict size $worst_ends] $design_worst \
  [llength $failing] [llength $rows] $ends]
