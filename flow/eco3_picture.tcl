# =============================================================================
# eco3_picture.tcl
# Picture of the release 1.3 downsized cells and their wires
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

# The downsized cells and the wires of their nets over the whole die. Every
# other standard cell and signal wire is taken out of the database in memory.
set handle [open $::env(PICTURE_CELLS)]
set resized {}
foreach line [split [string trim [read $handle]] "\n"] {
  dict set resized [lindex $line 0] 1
}
close $handle

set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {[dict exists $resized [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
