# =============================================================================
# eco1_netlist.tcl
# History clear added to the release 1.0 netlist
# =============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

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

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return $net
}

# A cell is given as its master and its pins, each with a net or a net name.
# A name that does not exist yet becomes a new net.
proc add_cell {master name args} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect [as_net $net]
  }
  incr ::cells_added
  return $inst
}

proc as_net {net} {
  if {[string match "*dbNet*" $net]} {
    return $net
  }
  set found [$::block findNet $net]
  if {$found eq "NULL"} {
    set found [odb::dbNet_create $::block $net]
    incr ::nets_added
  }
  return $found
}

# Moves an existing pin onto a new net and gives back the net it left.
proc cut_pin {inst_name pin new_net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [as_net $new_net]
  return $old
}

set cells_added 0
set nets_added  0

# -----------------------------------------------------------------------------
# Nets that the clear shares with release 1.0
# -----------------------------------------------------------------------------

set history      u_back_end.u_history
set reset_net    [pin_net {u_reset_sync.stage2_n$_DFF_P_} QN]
set clock_net    [pin_net u_back_end.u_history_clock_gate.u_cell GCLK]
set scan_en_net  [[$block findBTerm scan_en] getNet]
set flop_master  SDFHx1_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Clear registers
# -----------------------------------------------------------------------------

# Names and stored polarity follow synthesis, so that equivalence pairs them
# with the RTL. SDFH gives QN only: the true values come from inverters.
# Scan input is stitched in the layout stage; here it reads scan_en, which
# shift mode alone selects.
set active_flop "$history.clear_active\$_SDFFE_PP1P_"
add_cell $flop_master $active_flop \
  CLK $clock_net D eco1_clear_active_next QN eco1_clear_active_n SE $scan_en_net SI $scan_en_net
add_cell INVx1_ASAP7_75t_L eco1_clear_active_inv A eco1_clear_active_n Y eco1_clear_active

for {set bit 0} {$bit < 8} {incr bit} {
  add_cell $flop_master "$history.clear_address\\\[$bit\\\]\$_SDFFE_PP0P_" \
    CLK $clock_net D eco1_clear_address_next_$bit QN eco1_clear_address_n_$bit \
    SE $scan_en_net SI $scan_en_net
  add_cell INVx1_ASAP7_75t_L eco1_clear_address_inv_$bit \
    A eco1_clear_address_n_$bit Y eco1_clear_address_$bit
}

# -----------------------------------------------------------------------------
# Address counter
# -----------------------------------------------------------------------------

# carry_k is the clear's enable ANDed with address bits 0 to k-1. A bit takes
# its own value XOR its carry, and reset clears it.
for {set bit 1} {$bit < 8} {incr bit} {
  set lower [expr {$bit - 1}]
  set carry_in [expr {$bit == 1 ? "eco1_clear_active" : "eco1_clear_carry_$lower"}]
  add_cell AND2x2_ASAP7_75t_L eco1_clear_carry_gate_$bit \
    A $carry_in B eco1_clear_address_$lower Y eco1_clear_carry_$bit
}

for {set bit 0} {$bit < 8} {incr bit} {
  set carry [expr {$bit == 0 ? "eco1_clear_active" : "eco1_clear_carry_$bit"}]
  add_cell XNOR2x1_ASAP7_75t_L eco1_clear_sum_gate_$bit \
    A eco1_clear_address_$bit B $carry Y eco1_clear_sum_n_$bit
  add_cell NOR2x1_ASAP7_75t_L eco1_clear_next_gate_$bit \
    A $reset_net B eco1_clear_sum_n_$bit Y eco1_clear_address_next_$bit
}

# The clear ends after address 255: the next state is reset OR (active AND
# NOT all ones).
add_cell NAND2x1_ASAP7_75t_L eco1_clear_last_gate \
  A eco1_clear_carry_7 B eco1_clear_address_7 Y eco1_clear_not_last
add_cell AO21x1_ASAP7_75t_L eco1_clear_active_gate \
  A1 eco1_clear_active A2 eco1_clear_not_last B $reset_net Y eco1_clear_active_next

# -----------------------------------------------------------------------------
# History SRAM inputs
# -----------------------------------------------------------------------------

# Select and write enable are forced high, the address is taken from the
# counter and the write data is forced low while the clear runs. Data nets
# that feed several banks get one gate, which then feeds the same pins.
set data_gates {}
for {set bank 0} {$bank < 3} {incr bank} {
  set sram "$history.g_bank\\\[$bank\\\].u_sram.u_macro"

  foreach pin {ce_in we_in} {
    set old [cut_pin $sram $pin eco1_bank${bank}_$pin]
    add_cell OR2x2_ASAP7_75t_L eco1_bank${bank}_${pin}_gate \
      A $old B eco1_clear_active Y eco1_bank${bank}_$pin
  }

  for {set bit 0} {$bit < 8} {incr bit} {
    set new eco1_bank${bank}_addr_$bit
    set old [cut_pin $sram "addr_in\[$bit\]" $new]
    add_cell AO22x1_ASAP7_75t_L eco1_bank${bank}_addr_gate_$bit \
      A1 $old A2 eco1_clear_active_n B1 eco1_clear_address_$bit B2 eco1_clear_active Y $new
  }

  for {set bit 0} {$bit < 128} {incr bit} {
    set iterm [[find_inst $sram] findITerm "wd_in\[$bit\]"]
    set old [$iterm getNet]
    set key [$old getName]
    if {![dict exists $data_gates $key]} {
      set index [dict size $data_gates]
      add_cell AND2x2_ASAP7_75t_L eco1_clear_data_gate_$index \
        A $old B eco1_clear_active_n Y eco1_clear_data_$index
      dict set data_gates $key eco1_clear_data_$index
    }
    $iterm disconnect
    $iterm connect [as_net [dict get $data_gates $key]]
  }
}

# -----------------------------------------------------------------------------
# History clock gate
# -----------------------------------------------------------------------------

set old [cut_pin u_back_end.u_history_clock_gate.u_cell ENA eco1_history_clock_enable]
add_cell OR2x2_ASAP7_75t_L eco1_history_clock_enable_gate \
  A $old B eco1_clear_active Y eco1_history_clock_enable

puts "eco: $cells_added cells and $nets_added nets added, [dict size $data_gates] write-data nets gated"

write_db      $::results/eco1_1_netlist.odb
write_verilog $::results/eco1_1_netlist.v
