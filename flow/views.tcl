# ------------------------------------------------------------------
# views.tcl
# Abstract and timing view of one corner
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 7_final

set corner   $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
read_spef -corner $corner [file join $view_dir $design_name.spef]
report_stage 7_final_$corner

# The abstract is the same for every corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}
write_timing_model -corner $corner -library_name ${design_name}_$corner \
  [file join $view_dir ${design_name}_$corner.lib]
