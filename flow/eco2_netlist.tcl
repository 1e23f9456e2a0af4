# =============================================================================
# eco2_netlist.tcl
# Configuration-active status bit wired from spare cells
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(ECO2_BASE_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Edit helpers
# -----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc as_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    incr ::nets_added
  }
  return $net
}

# A used spare leaves its group's tie net pin by pin. Every pin named is
# joined to a net, an existing one or a new eco2_* net.
proc use_spare {name args} {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "eco: $name is no spare cell"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $args {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$iterm isOutputSignal] || ![string match spare_*_low [$old getName]]} {
        error "eco: $name/$pin is on [$old getName], not on a tie net"
      }
      $iterm disconnect
    }
    $iterm connect [as_net $net_name]
    lappend ::changed_nets $net_name
    if {$old ne "NULL"} {
      lappend ::changed_nets [$old getName]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "eco: $name/[[$iterm getMTerm] getName] is still tied"
    }
  }
  lappend ::spares_used $name
}

# Moves an existing pin from one net to another. The net that it leaves is
# checked, so that the script stops if the database is not release 1.1's.
proc move_pin {inst_name pin old_name new_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [as_net $new_name]
  lappend ::changed_nets $old_name $new_name
}

# Nets reached from a root through buffers and inverters, with their parity
proc copies_of {root_name} {
  set found [dict create $root_name 0]
  set queue [list $root_name]
  while {$queue ne {}} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [[find_net $name] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set out [[[$iterm getInst] findITerm Y] getNet]
      if {$out ne "NULL" && ![dict exists $found [$out getName]]} {
        set parity [expr {[dict get $found $name] ^ [string match INV* $master]}]
        dict set found [$out getName] $parity
        lappend queue [$out getName]
      }
    }
  }
  return $found
}

proc require_copy {root_name net_name parity} {
  set copies [copies_of $root_name]
  if {![dict exists $copies $net_name] || [dict get $copies $net_name] != $parity} {
    error "eco: $net_name is no copy of $root_name with parity $parity"
  }
}

proc require_leaf {net_name} {
  foreach iterm [[find_net $net_name] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  error "eco: $net_name clocks no flop"
}

set spares_used  {}
set changed_nets {}
set nets_added   0

# -----------------------------------------------------------------------------
# Nets of release 1.1 that the change reads
# -----------------------------------------------------------------------------

# Every net below is routed on M1 to M4 in release 1.1, so that the change
# routes on those layers alone.

# Compute reset: u_reset_sync.stage2_n holds the active-low reset, so its QN
# net and its even copies are the reset.
set reset_root   [[[find_inst {u_reset_sync.stage2_n$_DFF_P_}] findITerm QN] getNet]
set reset_net    net2296
require_copy [$reset_root getName] $reset_net 0

set scan_en_root [[[$block findBTerm scan_en] getNet] getName]
set compute_se   net2274
set ring_se      net2928
require_copy $scan_en_root $compute_se 0
require_copy $scan_en_root $ring_se 0

set compute_leaf clknet_leaf_32_clk
set ring_leaf    clknet_leaf_50_ring_clk
require_leaf $compute_leaf
require_leaf $ring_leaf

# The commit's load condition is the AND of these two nets. With NOT reset
# they form the next state of u_config.commit_apply.
set load_terms   {_16324_ _16325_}
foreach name $load_terms {
  set found 0
  foreach iterm [[find_net $name] getITerms] {
    if {[[$iterm getInst] getName] eq "_48031_"} {
      set found 1
    }
  }
  if {!$found} {
    error "eco: $name does not feed the load gate _48031_"
  }
}

# Ring read path: the NOR of _16043_, _16017_ and _16031_ decodes address
# 0x001, where _21102_ is the node's bypass (a response, a write or a node
# count above 0). _21403_ is a term that the next value of ring_out_data[5]
# takes as it is, so the status bit joins it there.
set address_terms {_16043_ _16017_ _16031_}
set bypass        _21102_
set read_term     _21403_
set read_gate     _49461_

# -----------------------------------------------------------------------------
# Compute side: configuration active (group 06)
# -----------------------------------------------------------------------------

# The flop holds cfg_active itself, as synthesis would, so that equivalence
# pairs it with the RTL register. next = NOT reset AND (load OR active).
use_spare spare_06_flop_0 \
  D eco2_active_next CLK $compute_leaf SE $compute_se SI _00611_ QN eco2_active_n
use_spare spare_06_inv_0 A eco2_active_n Y eco2_active
use_spare spare_06_aoi22 \
  A1 [lindex $load_terms 0] A2 [lindex $load_terms 1] B1 eco2_active B2 eco2_active \
  Y eco2_keep_n
use_spare spare_06_nor2_0 A $reset_net B eco2_keep_n Y eco2_active_next

# -----------------------------------------------------------------------------
# Ring side: synchronizer (group 31)
# -----------------------------------------------------------------------------

use_spare spare_31_flop_0 \
  D eco2_active CLK $ring_leaf SE $ring_se SI _00485_ QN eco2_sync_stage1_n
use_spare spare_31_inv_0 A eco2_sync_stage1_n Y eco2_sync_stage1
use_spare spare_31_flop_1 \
  D eco2_sync_stage1 CLK $ring_leaf SE $ring_se SI eco2_sync_stage1_n QN eco2_sync_n

# -----------------------------------------------------------------------------
# Ring side: read data bit 5 (groups 06, 14 and 31)
# -----------------------------------------------------------------------------

use_spare spare_06_nor2_1 \
  A [lindex $address_terms 0] B [lindex $address_terms 1] Y eco2_address_high
use_spare spare_14_nor2_0 \
  A [lindex $address_terms 2] B $bypass Y eco2_address_low
use_spare spare_14_nand2_0 A eco2_address_high B eco2_address_low Y eco2_status_read_n
use_spare spare_31_nor2_0 A eco2_status_read_n B eco2_sync_n Y eco2_status_bit
move_pin $read_gate C $read_term eco2_read_term
use_spare spare_14_ao22 \
  A1 $read_term A2 $read_term B1 eco2_status_bit B2 eco2_status_bit Y eco2_read_term

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The configuration flop joins chain 0 behind a flop of its own clock leaf,
# u_config.u_drop_bseq_mapped.value[8], so that its scan input sees no skew
# (behind a flop of an earlier gated leaf, shift hold had 6 ps). The two
# synchronizer stages join chain 7 ahead of u_ring.map_entry[32][5], so that
# no chain ends on a first stage.
move_pin {u_config.snap_counters\[8\]$_DFFE_PP_} SI _00611_ eco2_active_n
move_pin {u_ring.map_entry\[32\]\[5\]$_DFFE_PP_} SI _00485_ eco2_sync_n

# The chain table is traced again from each scan input, for the scan-order
# view. The next flop is the one whose scan input the net reaches, directly or
# through the buffers and inverters that repair put on scan paths.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chain_file [open $::results/3_place.chains w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set inst [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$inst ne "" && [llength $flops] < 20000} {
    lappend flops $inst
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
  puts $chain_file "chain $chain $clock [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts "eco: chain $chain [llength $flops] flops"
}
close $chain_file

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set handle [open $::results/eco2_changed_nets.txt w]
puts $handle [join [lsort -unique $changed_nets] "\n"]
close $handle
# Used spare flops and the RTL registers that they hold, for the proof, which
# pairs registers by name
set handle [open $::results/eco2_registers.txt w]
puts $handle "spare_06_flop_0 u_config.cfg_active"
puts $handle "spare_31_flop_0 u_ring.u_active_sync.stage1"
puts $handle "spare_31_flop_1 u_ring.u_active_sync.q"
close $handle
set handle [open $::results/eco2_spares_used.txt w]
puts $handle [join [lsort $spares_used] "\n"]
close $handle
puts "eco: [llength [lsort -unique $spares_used]] spare cells used, $nets_added nets added, [llength [lsort -unique $changed_nets]] nets changed"

write_db      $::results/eco2_1_netlist.odb
write_verilog $::results/eco2_1_netlist.v
