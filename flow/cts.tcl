# ------------------------------------------------------------------
# cts.tcl
# Clock tree, post-tree timing repair
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
load_stage 3_place

# ==================================================================
# Tree
# ==================================================================
# The block gate already stands beside the clk pin, so the tree starts
# there. Every macro hangs on its own gate, whose clock pin is an
# ordinary sink of its unit's branch, so macros and registers balance
# as one tree.
#
# The tree builder keeps its buffers out of the fences, so the leaves of
# the fenced units were driven from outside across up to 90 um, with
# clock pin slews up to 190 ps and 220 ps of skew. The fences are lifted
# while the tree is built, and its cells then join the fence they stand
# in.
set_wire_rc -clock -layer $clock_wire_layer
set fences_lifted [lift_fences]
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
restore_fences $fences_lifted
adopt_into_fences
detailed_placement

# ==================================================================
# Timing repair on the built tree
# ==================================================================
# Port delays follow the mean clock arrival, so the SDC is read again
# once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree

repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
adopt_into_fences
detailed_placement
check_placement

estimate_parasitics -placement
stage_hook cts
save_stage 4_cts
report_stage 4_cts
report_clock_skew > [file join $report_dir 4_cts.skew.rpt]
