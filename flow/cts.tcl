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
# Clock gates far from their leaf
# ==================================================================
# The builder groups a unit's clock gates with its registers by count
# and span, and a leaf buffer could still reach a gate up to 96 um away,
# whose clock pin then saw 105 ps of slew at the typical corner. Each
# gate farther than the reach from its leaf moves towards it. Its
# branch then comes up to 15 ps earlier, which the skew figures show;
# a second build of the whole tree around the moved gates was worse.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gates_moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach gate $loads {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [$gate getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $cts_gate_reach} {
      set share [expr {$cts_gate_pull / $distance}]
      $gate setLocation [expr {int($driver_x + ($x - $driver_x) * $share)}] \
        [expr {int($driver_y + ($y - $driver_y) * $share)}]
      incr gates_moved
    }
  }
}
puts "cts: $gates_moved clock gates moved towards their leaf buffers"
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
