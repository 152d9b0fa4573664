# ------------------------------------------------------------------
# finish.tcl
# Final database, DEF, netlist, parasitics and SDC
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 6_eco

check_placement
save_stage 7_final

set view_dir [file join $build_dir views]
file mkdir $view_dir
write_verilog [file join $view_dir $design_name.v]
write_verilog -include_pwr_gnd [file join $view_dir $design_name.pg.v]
read_extracted [file join $view_dir $design_name.spef]
write_sdc [file join $view_dir $design_name.sdc]
report_stage 7_final
