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
# Pair channel density
# ==================================================================
# A partial blockage over each channel between facing row-data macros
# caps the cells that global placement packs between their pins.
# Legalization takes any blockage as a full one, so they are removed
# after the last global placement.
set block [ord::get_db_block]
set row_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes [lsort -integer -index 0 $row_boxes]
set dbu [$block getDbUnitsPerMicron]
set channel_count 0
set channel_blockages {}
for {set i 0} {$i < [llength $row_boxes] - 1} {incr i} {
  lassign [lindex $row_boxes $i] x0 y0 left_edge y1
  lassign [lindex $row_boxes [expr {$i + 1}]] right_edge
  if {$right_edge - $left_edge > 10 * $dbu} {
    set blockage [odb::dbBlockage_create $block $left_edge $y0 $right_edge $y1]
    $blockage setMaxDensity $pair_channel_density
    lappend channel_blockages $blockage
    incr channel_count
  }
}
puts "Pair channels capped at $pair_channel_density%: $channel_count"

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
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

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
