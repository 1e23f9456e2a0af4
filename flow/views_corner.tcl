# =============================================================================
# views_corner.tcl
# One corner's libraries, layout and parasitics
# =============================================================================

set platform $::env(PLATFORM_DIR)
set design   $::env(DESIGN_NAME)
set results  $::env(RESULTS_DIR)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# Only this corner is loaded. With several, a timing model gets the slow
# corner's clock-to-output at the fast one.
define_corners $corner
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have one view, which the specification takes as typical. It is
# read at every corner, and the constraints derate it by 10%, as in the flow.
set macros $::env(MACRO_CELLS)
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Layout and parasitics
# -----------------------------------------------------------------------------

# The router reads its own database. OpenROAD, which times the constraints as
# sign-off does, cannot read that database and takes the DEF.
set layout $::env(VIEW_LAYOUT)
if {[file extension $layout] eq ".def"} {
  set lef_dir $platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
  read_def $layout
} else {
  read_db $layout
}

# The kit has one set of RC rules, so one extraction serves every corner.
read_spef $view_dir/$design.spef
set ::clock_tree_built 1
