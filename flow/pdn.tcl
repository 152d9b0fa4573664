# ------------------------------------------------------------------
# pdn.tcl
# Power grid from the rails to the bump straps
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ==================================================================
# Supply nets
# ==================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Bump array
# ==================================================================
# One array of both nets on the bump pitch, centred on the die, with as
# many columns and rows as have their whole pad on the die. The nets
# alternate along rows and columns, VDD at the south-west bump, so every
# bump's four nearest neighbours are of the other net.
proc bump_lines {extent pitch pad} {
  set count [expr {int(floor(($extent - $pad) / $pitch)) + 1}]
  set first [expr {($extent - ($count - 1) * $pitch) / 2}]
  set lines {}
  for {set index 0} {$index < $count} {incr index} {
    lappend lines [expr {$first + $index * $pitch}]
  }
  return $lines
}
set bump_columns [bump_lines $die_width $bump_pitch $bump_pad_size]
set bump_rows    [bump_lines $die_height $bump_pitch $bump_pad_size]
puts "Bumps: columns $bump_columns, rows $bump_rows"

# ==================================================================
# Core grid
# ==================================================================
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
# Rows between macros standing side by side are short pieces that the
# M5 pitch feeds from one via stack. Each such piece gets extra M5
# pairs halfway between the regular ones, which halves the distance
# along the thin rails. Without them the cells between the chunk
# macros saw the worst VSS drop of the block.
set short_row_width 16.0
set m5_pitch        5.4
set m5_offset       0.300
set m5_pair_step    0.192
set short_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  if {$x1 - $x0 < $short_row_width} {
    lappend short_pieces [list [format %.3f $x0] [format %.3f $x1]]
  }
}
set extra_m5 {}
foreach piece [lsort -unique $short_pieces] {
  lassign $piece x0 x1
  set first [expr {int(ceil(($x0 - $core_x0 - $m5_offset - $m5_pitch / 2) / $m5_pitch))}]
  for {set index $first} {1} {incr index} {
    set offset [expr {$m5_offset + $m5_pitch / 2 + $index * $m5_pitch}]
    if {$core_x0 + $offset + $m5_pair_step + 0.06 > $x1} {
      break
    }
    lappend extra_m5 [format %.3f $offset]
  }
}
foreach offset [lsort -real -unique $extra_m5] {
  add_pdn_stripe -grid core -layer M5 -nets VDD -width 0.12 -offset $offset \
    -pitch [expr {2 * $m5_pitch}] -number_of_straps 1
  add_pdn_stripe -grid core -layer M5 -nets VSS -width 0.12 \
    -offset [format %.3f [expr {$offset + $m5_pair_step}]] -pitch [expr {2 * $m5_pitch}] -number_of_straps 1
}
puts "Short rows: [llength [lsort -unique $short_pieces]] pieces, extra M5 pairs at offsets [lsort -real -unique $extra_m5]"

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.608 -pitch 10.8 -offset 2.0

# One strap of a bump group, placed by its centre in die coordinates.
# The offset counts from the core edge to the strap's centre line.
proc add_strap {layer net centre low high} {
  global upper_strap_width
  if {$centre - $upper_strap_width < $low || $centre + $upper_strap_width > $high} {
    return
  }
  add_pdn_stripe -grid core -layer $layer -nets $net -width $upper_strap_width \
    -offset [format %.3f [expr {$centre - $low}]] -spacing $upper_strap_width \
    -pitch [expr {4 * $upper_strap_width}] \
    -number_of_straps 1
}

# M8 under each bump row and M9 under each bump column, VDD and VSS
# straps alternating across the pad. A column's bumps alternate too, so
# its first strap takes the net of its south bump, which gives that
# net three of the five straps and the other net two.
foreach row $bump_rows {
  for {set index 0} {$index < $m8_straps_per_row} {incr index} {
    set centre [expr {$row + ($index - ($m8_straps_per_row - 1) / 2.0) * $upper_strap_pitch}]
    add_strap M8 [lindex {VDD VSS} [expr {$index % 2}]] $centre $core_y0 $core_y1
  }
}
set column_index 0
foreach column $bump_columns {
  for {set index 0} {$index < $m9_straps_per_bump} {incr index} {
    set centre [expr {$column + ($index - ($m9_straps_per_bump - 1) / 2.0) * $upper_strap_pitch}]
    add_strap M9 [lindex {VDD VSS} [expr {($column_index + $index) % 2}]] $centre $core_x0 $core_x1
  }
  incr column_index
}

# Mesh between the bump lines: evenly spaced pairs (VDD on the low
# side) between neighbouring rows on M8 and neighbouring columns on M9.
# A cell under a bump of one net is 50 um from the nearest bump of the
# other, and the mesh carries that net to it from all four sides.
proc mesh_centres {lines pairs} {
  set centres {}
  foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
    for {set index 1} {$index <= $pairs} {incr index} {
      lappend centres [expr {$low + ($high - $low) * $index / ($pairs + 1.0)}]
    }
  }
  return $centres
}
set mesh_rows    [mesh_centres $bump_rows $m8_mesh_pairs]
set mesh_columns [mesh_centres $bump_columns $m9_mesh_pairs]
foreach centre $mesh_rows {
  add_strap M8 VDD [expr {$centre - $upper_strap_pitch / 2}] $core_y0 $core_y1
  add_strap M8 VSS [expr {$centre + $upper_strap_pitch / 2}] $core_y0 $core_y1
}
foreach centre $mesh_columns {
  add_strap M9 VDD [expr {$centre - $upper_strap_pitch / 2}] $core_x0 $core_x1
  add_strap M9 VSS [expr {$centre + $upper_strap_pitch / 2}] $core_x0 $core_x1
}
puts "Mesh: M8 pairs at $mesh_rows, M9 pairs at $mesh_columns"

# Vias. The cut pitches on V6 and V8 keep the arrays to the deck's
# spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==================================================================
# Macro grids
# ==================================================================
# The macros bring M4 supply stripes. They get M5 straps of their own,
# which join the core grid on M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
