# =============================================================================
# setup.tcl
# Libraries, corners and parasitics for every stage
# =============================================================================

set platform    $::env(PLATFORM_DIR)
set design      $::env(DESIGN_NAME)
set results     $::env(RESULTS_DIR)
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------

# SS at 0.63 V and 100 C sets setup; FF is read for hold repair. Every
# threshold flavour is read, because synthesis mixes them.
set corner_files {
  slow SS
  fast FF
}
set macro_cells $::env(MACRO_CELLS)

define_corners slow fast
foreach {corner tag} $corner_files {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The macros have a typical view only; the SDC derates it.
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# -----------------------------------------------------------------------------
# Physical libraries
# -----------------------------------------------------------------------------

set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [lmap macro $macro_cells {string cat $lef_dir/$macro.lef}]

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------

# Stages behind the clock tree read the SDC with the tree flag set, so port
# budgets count from the mean clock arrival.
proc load_stage {name {tree_built 0}} {
  read_db $::results/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
}

proc set_wire_values {} {
  source $::platform/setRC.tcl

  # The kit gives the power layers no resistance, which stops grid analysis.
  # Values are those of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

  # Clock nets are estimated as the trunk layers; the kit's default clock
  # wire (51 ohm/um) is far above M6 and M7.
  set_wire_rc -clock -layers {M6 M7}

  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name} {
  write_db  $::results/$name.odb
  write_def $::results/$name.def
  write_sdc $::results/$name.sdc
  write_verilog $::results/$name.v
}

# Cells kept out of repair and the tree: the fractional drives congest the
# pins, and flops and clock gates come only from synthesis and scan. Flops
# and clock gates stay LVT, so repair may size them but not change their
# threshold.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  SDFL*
  SDFH*_ASAP7_75t_R
  SDFH*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R
  ICG*_ASAP7_75t_SL
}
