# ------------------------------------------------------------------
# global_route.tcl
# Global route and repair on routed wire estimates
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 4_cts

# Set here rather than before placement: the routability-driven placer
# reads these too, and with them it swelled the cells far more.
foreach {layer adjustment} $global_route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every marker of the congestion report is one overflowing gcell edge.
# The report lists 20,000 at most.
proc overflow_edges {report_file} {
  set count 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# ==================================================================
# Global route
# ==================================================================
set congestion_report [file join $report_dir 5_1_global_route.congestion.rpt]
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set first_overflow [overflow_edges $congestion_report]
puts "Global route: $first_overflow overflowing edges"

# ==================================================================
# Repair on global routes
# ==================================================================
estimate_parasitics -global_routing
report_stage 5_1_global_route_first
repair_design_with_scan
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
adopt_into_fences
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set overflow [overflow_edges $congestion_report]
puts "Global route after repair: $overflow overflowing edges"
estimate_parasitics -global_routing

stage_hook global_route
save_stage 5_1_global_route
report_stage 5_1_global_route
set figures [open [file join $report_dir 5_1_global_route.figures] a]
puts $figures [format "%-22s %d" overflow_edges $overflow]
close $figures
