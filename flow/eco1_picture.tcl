# =============================================================================
# eco1_picture.tcl
# Picture of the release 1.1 ECO cells and spares
# =============================================================================

set platform $::env(PLATFORM_DIR)
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_CELLS) {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Only the macros, the clear's cells and the spare groups are drawn: every
# other cell is taken out of the database in memory.
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE"
      && ![regexp {^(eco1_|spare_|u_back_end\.u_history\.clear_)} $name]} {
    odb::dbInst_destroy $inst
  }
}

save_image -width 1600 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
