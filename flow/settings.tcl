# ------------------------------------------------------------------
# settings.tcl
# Layout settings of zaurak_tpf, by stage
# ------------------------------------------------------------------

# ==================================================================
# Design and platform
# ==================================================================
set design_name     zaurak_tpf
set platform_dir    $::env(PLATFORM_DIR)
set vt_flavors      {R L SL}
set primary_vt      R
set thread_count    4
set site_name       asap7sc7p5t
set site_width      0.054
set row_height      0.270

set macro_masters {
  fakeram_256x128
  fakeram7_256x32
  fakeram7_256x34
  fakeregfile_32x46
  fakeregfile_64x64
}

# Liberty corners: slow for setup, fast for hold. The typical corner
# is loaded only by the sessions that ask for it, for views and power.
set corners {slow fast}
set corner_lib_tag(slow)    SS
set corner_lib_tag(typical) TT
set corner_lib_tag(fast)    FF

# Cells that no step may use. DFFHQx4 has no scan twin, and the
# fractional-drive cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
# The hold buffers are freed for hold repair alone: each gives about
# three buffers' delay in one cell, and inputs timed against the mean
# clock arrival need up to five buffers a bit of hold delay. Freed for
# every step, they also became the port buffers.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Clocks are routed and estimated on M5, which has 19 ohm/um against
# the platform's generic 51 ohm/um for clock wires.
set clock_wire_layer M5

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, needed by any power-grid analysis.
set upper_layer_resistance(M8) 8.4e-3
set upper_layer_resistance(M9) 8.9e-3

# ==================================================================
# Floorplan
# ==================================================================

# Outline, fixed from RTL freeze: the core that the frozen netlist gave
# at 62% utilization and 1.6:1. Emptied, both are derived again from
# the netlist at the target utilization and aspect ratio.
set core_width         262.764
set core_height        164.430
set core_utilization   0.62
set core_aspect        1.6
set core_margin        2.16

# Row-data field, west strip and east strip widths. Fill stage 1
# keeps a column of its own along the fill_in pins, so that each bit
# leaves for stage 2 at its own pin's height.
set west_strip_width   45.0
set fill_column_width  12.0
set east_strip_width   15.0
set field_height       86.0
set pair_channel       15.0

# Tag macros: west edge of the four, and the trigger band above them
set tags_x             60.0
set trigger_band       15.0

# Match cluster: a row of chunk macros along the north edge and another
# at the bottom of the north band, with the cluster between them
set cluster_gap        14.0
set chunk_row_y        97.2

# Log staging regfiles in the west strip
set log_x              18.0
set log_top_margin     3.0

# Filter pair: channel between the two banks
set filter_channel     15.0

# Macros side by side keep their obstructions apart by the M4 spacing
# of wide metal (0.072 um), since each is one wide M4 shape. Each slot
# is the macro's width plus that spacing, rounded up to whole sites.
set macro_side_spacing 0.072

proc macro_slot_width {master} {
  global site_width macro_side_spacing
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$cell getWidth]) / $dbu + $macro_side_spacing}]
  return [expr {ceil($width / $site_width - 1e-6) * $site_width}]
}

# Placement halo kept free of rows around every macro, x then y
set macro_halo         {0.5 1.0}

# Row pieces narrower than this are dropped; the pair channels stay,
# and so do the 9.7 um gaps between the upright chunk macros
set row_min_width      9.0
set tap_distance       25.0
set tap_master         TAPCELL_ASAP7_75t_R

# North band anchors from the tag width and the chunk length
proc north_band {tag_width chunk_length chunks} {
  global tags_x pair_channel cluster_gap
  set tags_right [expr {$tags_x + 2 * (2 * $tag_width + $pair_channel)}]
  set cluster_x0 [expr {$tags_right + $cluster_gap}]
  set cluster_x1 [expr {$cluster_x0 + ceil($chunks / 2.0) * $chunk_length}]
  return [list $tags_right $cluster_x0 $cluster_x1]
}

# Every pin of the macros is a small M4 square on one edge, as wide as
# an M4 wire. The router reaches it only where an M4 track runs through
# its centre. Macros must stand upright, since a turned one puts its
# pins side by side on one M4 line. Returns {step missed}: the track
# pitch and the count of pins that no track serves.
proc pin_tracks {inst} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set half_wire [expr {[$layer getWidth] / 2}]
  set missed 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set low  [expr {[$box yMin] + $half_wire}]
    set high [expr {[$box yMax] - $half_wire}]
    set track [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
    if {$track > $high || [$inst getOrient] ni {R0 MY MX R180}} {
      incr missed
    }
  }
  return [list $step $missed]
}

# Regions, as {x0 y0 x1 y1} in core coordinates (core origin at the
# lower left)
proc region_boxes {width height row_width tag_width chunk_length chunks} {
  global west_strip_width east_strip_width field_height chunk_row_y fill_column_width pair_channel
  lassign [north_band $tag_width $chunk_length $chunks] tags_right cluster_x0 cluster_x1
  set field_x1 [expr {$west_strip_width + 4 * (2 * $row_width + $pair_channel)}]
  return [list \
    fill_in    [list 0 0 $fill_column_width $field_height] \
    west_logic [list $fill_column_width 0 $west_strip_width $height] \
    west_north [list 0 $field_height $west_strip_width $height] \
    west_south [list 0 0 $west_strip_width $field_height] \
    row_field  [list $west_strip_width 0 [expr {$width - $east_strip_width}] $field_height] \
    east_strip [list [expr {$width - $east_strip_width}] 0 $width $field_height] \
    row_logic  [list $west_strip_width $field_height $cluster_x1 $chunk_row_y] \
    row_data   [list $west_strip_width 0 $field_x1 $chunk_row_y] \
    tags       [list $west_strip_width $chunk_row_y $cluster_x0 $height] \
    match      [list $cluster_x0 $chunk_row_y $cluster_x1 $height] \
    issue      [list $cluster_x1 $field_height $width $height] \
  ]
}

# Units by register name. The synthesized netlist is flat, so only
# registers and clock gates keep their unit's name; unit_members in
# setup.tcl adds the logic that feeds one unit's registers alone.
set units {
  axi      {u_axi.*}
  logapp   {u_logapp.*}
  regs     {u_regs.* u_apb.*}
  fill_in  {u_fillpipe.stage1_* u_fillpipe.u_stage1_gate*}
  fill_out {u_fillpipe.stage2_* u_fillpipe.u_stage2_gate*}
  trigger  {u_trigger.*}
  rowcache {u_rowcache.*}
  match    {u_match.*}
  streams  {u_stream_gen*}
  issue    {u_issue.*}
}

# Fences: name, the regions above whose bounding box it takes, and its
# units. Cells that repair later drops inside a fence join it before
# every legalization. The row-data fence holds the row cache by its
# macros and keeps other units out of the pair channels, which the
# read and write data of the four ways already fill.
set fences {
  west_logic {west_logic} {axi logapp regs}
  fill_in    {fill_in}    {fill_in}
  row_data   {row_data}   {rowcache}
  east_strip {east_strip} {fill_out}
}

# Utilization limit of every region's free area
set region_utilization_limit 0.65

# ==================================================================
# Pins
# ==================================================================
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical   {M5 M7}
set fill_pin_layer       M6
set fill_pin_pitch       0.128
set fill_pin_bottom      5.0

# ==================================================================
# Power grid
# ==================================================================
set bump_pitch          50.0
set bump_pad_size       16.0
set upper_strap_width   1.6
set upper_strap_pitch   4.0
set m9_straps_per_bump  5
set m8_straps_per_row   6
# Strap pairs of the mesh between neighbouring bump lines
set m9_mesh_pairs       2
set m8_mesh_pairs       1

# ==================================================================
# Placement
# ==================================================================
set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.60
set place_pad_sites     1
set place_seed          1

# Extra sites on each side of the match unit's cells. One more site
# pushed other logic into the row-data channels and raised the overflow
# there, so none is added while the north band is this full.
set match_pad_sites     0

# Highest share of a pair channel's sites that global placement may
# fill, in percent
set pair_channel_density 40

# ==================================================================
# Clock tree
# ==================================================================
# Leaf drivers come in two sizes. With BUFx12 alone, a leaf of 16 clock
# gate pins (2.2 fF each, 5.9 fF on the DC gates, against 0.5 fF at a
# flop) reached 115 ps of slew on estimated wires.
set cts_buffer          {BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set cts_root_buffer     BUFx12_ASAP7_75t_R
# Times in ps, the Liberty unit. The slew aim holds at the slow corner
# on estimated wires, which keeps the typical corner's routed clock
# pin slew under the specification's 60 ps.
set cts_max_skew        30
set cts_max_slew        45
# Sinks per leaf and the span of a leaf cluster in um
set cts_cluster_size    16
set cts_cluster_span    30
# A clock gate farther than the reach from its leaf buffer, in um, is
# moved to the pull distance from it once the tree is built
set cts_gate_reach      30
set cts_gate_pull       20
set setup_margin        0
set hold_margin         10

# ==================================================================
# Routing
# ==================================================================
# Share of each layer's tracks that global routing leaves to the
# detailed router. M2 and M3 carry the pin access of the cells, so
# they keep the most in hand. M6 and M7 have no pins but the macros'
# supply, and M6 is the only horizontal layer over the row-data field,
# where the fill bus and the crossing read data of the ways share it.
set global_route_adjustment {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.10
  M6 0.05
  M7 0.05
}
# Detailed routing starts when global routing leaves at most this many
# overflowing edges. The count is taken against the capacity left after
# the adjustments above, not against the real tracks. Routes with 439,
# 1,900 and 4,114 such edges, and no gcell edge short of free tracks,
# closed in detailed routing with no marker but those between macro
# obstructions, so the limit sits just above the largest.
set route_overflow_limit    4200

set detailed_route_end_iter 64
set detailed_route_calls    2
set route_seed              1
# Fillers of every threshold flavor in use, since a row gap takes only
# the implant of its neighbours
set filler_cells {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
