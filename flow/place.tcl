# ------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair, legalization
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
load_stage 2_floorplan

# ==================================================================
# Padding
# ==================================================================
set_placement_padding -global -left $place_pad_sites -right $place_pad_sites

set match_pad [expr {$place_pad_sites + $match_pad_sites}]
array set unit_cells [unit_members $units]
set_placement_padding -instances $unit_cells(match) -left $match_pad -right $match_pad
puts "Padding: [llength $unit_cells(match)] match cells at $match_pad sites a side"

# ==================================================================
# First placement and scan stitching
# ==================================================================
# Chains are stitched by location, so they need a placement first.
global_placement -density $place_density -random_seed $place_seed

set scan_stitch [file join $::env(FLOW_DIR) scan_stitch.tcl]
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "Scan stitch: $scan_stitch not present, chains left open"
}
adopt_into_fences

# ==================================================================
# Timing- and routability-driven placement
# ==================================================================
# The pins are fixed by the floorplan. -skip_io would turn the timing
# and routability aims off.
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed
estimate_parasitics -placement
report_stage 3_place_global

# ==================================================================
# Clock root gate
# ==================================================================
# The block gate drives the whole tree, so it is moved to the clk pin
# before legalization and held there afterwards.
set block [ord::get_db_block]
set clock_pin [[$block findBTerm clk] getBBox]
set root_gate [lindex [get_cells -hierarchical u_block_gate*] 0]
if {$root_gate eq ""} {
  error "place: no cell of u_block_gate"
}
set root_inst [$block findInst [get_full_name $root_gate]]
set core [$block getCoreArea]
$root_inst setLocation [$clock_pin xMin] [expr {[$core yMax] - 2 * [[$root_inst getMaster] getHeight]}]
$root_inst setPlacementStatus PLACED

# ==================================================================
# Electrical repair and legalization
# ==================================================================
buffer_ports -inputs -outputs
repair_design_with_scan
adopt_into_fences
detailed_placement
$root_inst setPlacementStatus FIRM
improve_placement
check_placement

estimate_parasitics -placement
stage_hook place
save_stage 3_place
report_stage 3_place
