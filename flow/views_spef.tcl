# =============================================================================
# views_spef.tcl
# Parasitics of the final layout
# =============================================================================

# OpenROAD reads the final DEF, because it cannot read the router's database.
set platform $::env(PLATFORM_DIR)
set lef_dir  $platform/lef
set spef     $::env(VIEW_SPEF)

set_thread_count $::env(NUM_CORES)

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_CELLS) {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(RESULTS_DIR)/6_final.def

# The kit's wire values need a library's units.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl

# Sign-off extracts in OpenROAD with the kit's rules and via resistances, and
# one set of rules serves its SS, TT and FF corners. The router's own
# extraction of this layout gave 11% more wire capacitance, so the views take
# OpenROAD's.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

# -----------------------------------------------------------------------------
# Every connected net extracted
# -----------------------------------------------------------------------------

set connected 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr connected
  }
}

set handle [open $spef]
set extracted 0
while {[gets $handle line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr extracted
  }
}
close $handle

if {$connected == 0 || $extracted != $connected} {
  puts "views-spef: FAIL [file tail $spef] holds $extracted nets, the layout $connected with two pins or more"
  exit 1
}
puts "views-spef: PASS [file tail $spef] holds all $extracted connected signal nets"
