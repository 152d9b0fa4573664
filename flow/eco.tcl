# ------------------------------------------------------------------
# eco.tcl
# Repair of the last violations on the routed design
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 5_route

set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
report_stage 6_eco_before

# ==================================================================
# Repair round
# ==================================================================
# Cells that stay are locked around legalization, so that only new
# and resized cells move. Each cell's place and master is noted to find
# the nets whose pins changed.
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex $before($name) 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_into_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# The router keeps the wires of untouched nets. Those of every net on a
# new, moved or resized cell are taken up, so that it routes them anew.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq
      [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_count [llength $touched]
puts "ECO: $touched_count nets rerouted"
global_route -end_incremental

set drc_report [file join $report_dir 6_eco.drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_end_iter \
  -or_seed $route_seed
set violations [drt::detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
check_placement

stage_hook eco
save_stage 6_eco
extract_parasitics -ext_model_file $rules
report_stage 6_eco
set figures [open [file join $report_dir 6_eco.figures] a]
puts $figures [format "%-22s %d" drc_violations $violations]
puts $figures [format "%-22s %d" eco_nets $touched_count]
close $figures
