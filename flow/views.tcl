# ------------------------------------------------------------------
# views.tcl
# Abstract and timing view of one corner
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 7_final

set corner   $::env(VIEW_CORNER)
set view_dir [file join $build_dir views]
set spef     [file join $view_dir $design_name.spef]
read_spef -corner $corner $spef
report_stage 7_final_$corner

# The kit's extraction rules hold one process corner, so every corner's
# SPEF is the same extraction under the corner's name.
file copy -force $spef [file join $view_dir ${design_name}_$corner.spef]

# The abstract is the same for every corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}

# Mean clock arrival at the flops, from which the port budgets count
set out [open [file join $view_dir ${design_name}_$corner.clocks] w]
foreach clock {clk pclk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  puts $out [format "%-6s %8.2f %6d" $clock [expr {$total / $count}] $count]
}
close $out

write_timing_model -corner $corner -library_name ${design_name}_$corner \
  [file join $view_dir ${design_name}_$corner.lib]
