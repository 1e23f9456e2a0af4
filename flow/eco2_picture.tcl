# =============================================================================
# eco2_picture.tcl
# Picture of the release 1.2 spare cells and their wires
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

# The spare groups that the change draws from, and the wires of the nets
# that it made, in the corner of the die where they lie. Every other cell and
# wire is taken out of the database in memory.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![regexp {^spare_(06|14|31)_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![string match eco2_* [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -width 1000 -area {20 85 90 155} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  $::env(PICTURE_PNG)
