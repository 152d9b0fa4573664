# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, taps, pins, regions and power grid
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
load_netlist

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Scan swap
# ==================================================================
# Flops take their scan twins before the outline is sized, so that the
# utilization counts the cells that will be placed.
set scan_swap [file join $::env(FLOW_DIR) scan_swap.tcl]
if {[file exists $scan_swap]} {
  source $scan_swap
} else {
  puts "Scan swap: $scan_swap not present, flops left as synthesized"
}

# ==================================================================
# Outline
# ==================================================================
# Without a fixed outline the core follows the scanned netlist: cells
# and macros at the target utilization, never narrower than the
# row-data field with its strips.
if {$core_width eq "" || $core_height eq ""} {
  set netlist_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {$netlist_area / $core_utilization}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set field_width [expr {$west_strip_width + 4 * (2 * 16.72 + $pair_channel) + $east_strip_width}]
  if {$core_width < $field_width} {
    set core_width $field_width
  }
  set core_height [expr {$core_area / $core_width}]
}
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==================================================================
# Macros
# ==================================================================
# Positions are in core coordinates and snap to the site grid. Every
# fakeram and fakeregfile has its pins on the left edge, so MY faces
# them east.
proc place_in_core {inst x y orient} {
  global core_margin site_width row_height
  set x [expr {floor($x / $site_width + 1e-6) * $site_width + $core_margin}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height + $core_margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  align_pins $inst
  $inst setPlacementStatus FIRM
}

# A macro steps down by whole database units until an M4 track runs
# through the centre of every pin (pin_tracks in settings.tcl).
proc align_pins {inst} {
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x0 y0
  lassign [pin_tracks $inst] step missed
  for {set move 1} {$missed > 0 && $move < $step} {incr move} {
    $inst setLocation $x0 [expr {$y0 - $move}]
    lassign [pin_tracks $inst] step missed
  }
  if {$missed > 0} {
    error "floorplan: [$inst getName] keeps $missed pins off the tracks"
  }
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Slot width from the settings, height rounded up to whole rows
proc macro_size {master} {
  global row_height
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {ceil(double([$cell getHeight]) / $dbu / $row_height - 1e-6) * $row_height}]
  return [list [macro_slot_width $master] $height]
}

proc require_count {master found expected} {
  if {[llength $found] != $expected} {
    error "floorplan: expected $expected instances of $master, found [llength $found]"
  }
}

# Row data: four facing pairs flush with the south edge, packed from
# the west strip. Ways 0 and 1 low, 2 and 3 low, then the high halves.
lassign [macro_size fakeram_256x128] row_w row_h
set rows [macros_of fakeram_256x128]
require_count fakeram_256x128 $rows 8
foreach inst $rows {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_rowcache\.g_way\[([0-3])\]\.u_data_(lo|hi)} $name -> way half]
      && ![regexp {u_rowcache\.u_data_w([0-3])_(lo|hi)} $name -> way half]} {
    error "floorplan: row-data macro $name has no way and half in its path"
  }
  set row_macro($way,$half) $inst
}
set x $west_strip_width
foreach {half first second} {lo 0 1 lo 2 3 hi 0 1 hi 2 3} {
  place_in_core $row_macro($first,$half) $x 0 MY
  place_in_core $row_macro($second,$half) [expr {$x + $row_w + $pair_channel}] 0 R0
  set x [expr {$x + 2 * $row_w + $pair_channel}]
}
if {$x > $core_width - $east_strip_width + 0.5} {
  error "floorplan: row-data field ends at $x um, past the east strip"
}

# Tags: two facing pairs below the trigger band, ways in order
lassign [macro_size fakeram7_256x32] tag_w tag_h
set tags [macros_of fakeram7_256x32]
require_count fakeram7_256x32 $tags 4
foreach inst $tags {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {u_rowcache\.g_way\[([0-3])\]\.u_tag} $name -> way]
      && ![regexp {u_rowcache\.u_tag_w([0-3])} $name -> way]} {
    error "floorplan: tag macro $name has no way in its path"
  }
  set tag_macro($way) $inst
}
set tag_y [expr {$core_height - $trigger_band - $tag_h}]
set x $tags_x
foreach {first second} {0 1 2 3} {
  place_in_core $tag_macro($first) $x $tag_y MY
  place_in_core $tag_macro($second) [expr {$x + $tag_w + $pair_channel}] $tag_y R0
  set x [expr {$x + 2 * $tag_w + $pair_channel}]
}

# Chunks: upright in two rows, along the north edge (even streams) and
# at the band bottom (odd streams), with the match cluster between
# them. Each faces its pins east into the gap before the next. A
# turned chunk had all its pins side by side on one M4 line, and every
# pin broke the M4 end-of-line rules in detailed routing. The slot
# pitch is the chunk's length, which keeps the cluster as wide as the
# row of turned chunks was.
lassign [macro_size fakeregfile_32x46] chunk_w chunk_h
set chunks [macros_of fakeregfile_32x46]
if {[llength $chunks] < 4 || [llength $chunks] > 10} {
  error "floorplan: [llength $chunks] chunk macros, the two rows take 4 to 10"
}
foreach inst $chunks {
  regexp {(\d+)} [$inst getName] -> stream
  set chunk_macro($stream) $inst
}
set chunk_length [expr {ceil($chunk_h / $site_width - 1e-6) * $site_width}]
lassign [north_band $tag_w $chunk_length [llength $chunks]] tags_right cluster_x0 cluster_x1
set north_slot 0
set south_slot 0
foreach stream [lsort -integer [array names chunk_macro]] {
  if {$stream % 2 == 0} {
    set x [expr {$cluster_x0 + $north_slot * $chunk_length}]
    place_in_core $chunk_macro($stream) $x [expr {$core_height - $chunk_h}] MY
    incr north_slot
  } else {
    set x [expr {$cluster_x0 + $south_slot * $chunk_length}]
    place_in_core $chunk_macro($stream) $x $chunk_row_y MY
    incr south_slot
  }
}

# Log staging: stacked in the west strip below the north edge
lassign [macro_size fakeregfile_64x64] log_w log_h
set logs [macros_of fakeregfile_64x64]
require_count fakeregfile_64x64 $logs 2
foreach inst $logs {
  set log_macro([$inst getName]) $inst
}
set y [expr {$core_height - $log_top_margin - $log_h}]
foreach name [lsort -dictionary [array names log_macro]] {
  place_in_core $log_macro($name) $log_x $y R0
  set y [expr {$y - $log_h}]
}

# Filter banks: a facing pair in the north-east corner
lassign [macro_size fakeram7_256x34] filter_w filter_h
set filters [macros_of fakeram7_256x34]
require_count fakeram7_256x34 $filters 2
foreach inst $filters {
  set filter_macro([$inst getName]) $inst
}
set filter_names [lsort -dictionary [array names filter_macro]]
set filter_x0 [expr {$core_width - 2 * $filter_w - $filter_channel}]
set filter_y  [expr {$core_height - $filter_h}]
place_in_core $filter_macro([lindex $filter_names 0]) $filter_x0 $filter_y MY
place_in_core $filter_macro([lindex $filter_names 1]) [expr {$filter_x0 + $filter_w + $filter_channel}] $filter_y R0

# ==================================================================
# Rows and taps
# ==================================================================
lassign $macro_halo halo_x halo_y
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width $row_min_width

# ==================================================================
# Pins
# ==================================================================
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc die_span {from to} {
  global core_margin
  return [format "%.3f-%.3f" [expr {$from + $core_margin}] [expr {$to + $core_margin}]]
}

# Fill bus: in and out bit k at one height on M6, so each bit crosses
# the field straight on its own track.
set m6_pitch  0.064
set m6_offset 0.016
set fill_bits [concat [ports_like fill_in_data*] [ports_like fill_in_ctrl*]]
set index 0
foreach name $fill_bits {
  set y [expr {$core_margin + $fill_pin_bottom + $index * $fill_pin_pitch}]
  set y [expr {round(($y - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset}]
  set twin [string map {fill_in_ fill_out_} $name]
  place_pin -pin_name $name -layer $fill_pin_layer -location [list 0 $y] \
    -pin_size {0.096 0.032} -force_to_die_boundary
  place_pin -pin_name $twin -layer $fill_pin_layer -location [list $die_width $y] \
    -pin_size {0.096 0.032} -force_to_die_boundary
  incr index
}
set fill_top [expr {$fill_pin_bottom + $index * $fill_pin_pitch}]
if {$fill_top > $field_height} {
  error "floorplan: fill pins reach $fill_top um, above the row-data field"
}

# North edge: APB and its clock over the west strip, trigger over the
# tags, clock and reset between the tags and the match cluster, prefetch
# over the filter channel
set_io_pin_constraint -region top:[die_span 2 [expr {$west_strip_width - 2}]] \
  -pin_names [ports_like {apb_* pclk presetn}]
set_io_pin_constraint -region top:[die_span $tags_x $tags_right] \
  -pin_names [ports_like {trig_*}]
set_io_pin_constraint -region top:[die_span [expr {$tags_right + 2}] [expr {$tags_right + 12}]] \
  -pin_names [ports_like {clk rst_n}]
set_io_pin_constraint -region top:[die_span [expr {$filter_x0 + $filter_w}] [expr {$filter_x0 + $filter_w + $filter_channel}]] \
  -pin_names [ports_like {pf_*}]

# West edge above the fill bus: AXI
set_io_pin_constraint -region left:[die_span [expr {$field_height + 1}] [expr {$core_height - 1}]] \
  -pin_names [ports_like {axi_*}]

# South edge under the west strip: scan
set_io_pin_constraint -region bottom:[die_span 2 [expr {$west_strip_width - 2}]] \
  -pin_names [ports_like {scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 2 -min_distance_in_tracks

# ==================================================================
# Fences
# ==================================================================
# A fence holds its seed registers and the logic that feeds them
# alone, so that no register sits across a fence edge from its own
# next-state logic.
array set region_box [region_boxes $core_width $core_height $row_w $tag_w $chunk_length [llength $chunks]]
array set unit_cells [unit_members $units]
foreach {name parts fence_units} $fences {
  set x0 $core_width
  set y0 $core_height
  set x1 0
  set y1 0
  foreach part $parts {
    lassign $region_box($part) part_x0 part_y0 part_x1 part_y1
    set x0 [expr {min($x0, $part_x0)}]
    set y0 [expr {min($y0, $part_y0)}]
    set x1 [expr {max($x1, $part_x1)}]
    set y1 [expr {max($y1, $part_y1)}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {round(($x0 + $core_margin) * $dbu)}] [expr {round(($y0 + $core_margin) * $dbu)}] \
    [expr {round(($x1 + $core_margin) * $dbu)}] [expr {round(($y1 + $core_margin) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set count 0
  foreach unit $fence_units {
    foreach inst $unit_cells($unit) {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
    }
  }
  puts [format "Fence %s: %d cells, %.0f um2 in %.1f x %.1f um" $name \
    $count $area [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# ==================================================================
# Power grid
# ==================================================================
source [file join $::env(FLOW_DIR) pdn.tcl]

stage_hook floorplan
save_stage 2_floorplan
report_stage 2_floorplan
