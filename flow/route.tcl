# ------------------------------------------------------------------
# route.tcl
# Detailed route, fill and routed figures
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 5_1_global_route

# Detailed routing starts below the overflow limit of the settings
set figures [open [file join $report_dir 5_1_global_route.figures]]
regexp -line {^overflow_edges\s+(\d+)} [read $figures] -> overflow
close $figures
if {![info exists overflow]} {
  error "route: no overflow figure in 5_1_global_route.figures"
}
if {$overflow > $route_overflow_limit} {
  error "route: $overflow overflowing edges at global route, limit $route_overflow_limit; detailed routing not started"
}
puts "Global route: $overflow overflowing edges, limit $route_overflow_limit"

# ==================================================================
# Detailed route
# ==================================================================
# A call that stops with violations left is followed by another, which
# goes on from its wires. The first call ends once the count no longer
# falls, with a few hundred markers over the row-data field.
set drc_report [file join $report_dir 5_route.drc.rpt]
for {set call 1} {$call <= $detailed_route_calls} {incr call} {
  detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_end_iter \
    -or_seed $route_seed -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "Detailed route, call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}

filler_placement $filler_cells
global_connect
check_placement

# ==================================================================
# Routed figures
# ==================================================================
stage_hook route
save_stage 5_route
read_extracted [file join $build_dir 5_route.spef]
report_stage 5_route
set figures [open [file join $report_dir 5_route.figures] a]
puts $figures [format "%-22s %d" overflow_edges $overflow]
puts $figures [format "%-22s %d" drc_violations $violations]
close $figures
