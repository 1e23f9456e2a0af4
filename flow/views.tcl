# =============================================================================
# views.tcl
# LEF abstract and timing model of one corner
# =============================================================================

source $::env(FLOW_DIR)/views_corner.tcl

read_sdc $work_dir/${design}_model_$corner.sdc

write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
