# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) settings.tcl]

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

# Box of an instance in core coordinates
proc core_box {inst} {
  global dbu core_x0 core_y0
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu) - $core_x0}] [expr {[$box yMin] / double($dbu) - $core_y0}] \
               [expr {[$box xMax] / double($dbu) - $core_x0}] [expr {[$box yMax] / double($dbu) - $core_y0}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ==================================================================
# Macros: count, grid, orientation and position
# ==================================================================
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cells $inst
  }
}
foreach {master expected} [list fakeram_256x128 8 fakeram7_256x32 4 fakeram7_256x34 2 fakeregfile_64x64 2] {
  set count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  if {$count != $expected} {
    fail "macros: $count of $master, expected $expected"
  }
}

set chunk_count 0
foreach inst $macros {
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [core_box $inst] x0 y0 x1 y1
  set grid_x [expr {($x0) / $site_width}]
  if {abs($grid_x - round($grid_x)) > 1e-3} {
    fail "macro $name at ($x0, $y0) is off the site grid"
  }
  lassign [pin_tracks $inst] step missed
  if {$missed > 0} {
    fail "macro $name has $missed pins that no routing track crosses"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set expected ""
  switch $master {
    fakeram_256x128 {
      if {[regexp {way\[([0-3])\]\.u_data_(lo|hi)} $name -> way half] || [regexp {u_data_w([0-3])_(lo|hi)} $name -> way half]} {
        set expected [expr {$way % 2 == 0 ? "MY" : "R0"}]
        set row_data($way,$half) $x0
        if {abs($y0) > 1e-3} {
          fail "macro $name stands $y0 um above the south edge"
        }
      } else {
        fail "macro $name: no way and half in its path"
      }
    }
    fakeram7_256x32 {
      if {[regexp {way\[([0-3])\]\.u_tag} $name -> way] || [regexp {u_tag_w([0-3])} $name -> way]} {
        set expected [expr {$way % 2 == 0 ? "MY" : "R0"}]
        if {abs($y1 - ($core_height - $trigger_band)) > $row_height} {
          fail "macro $name top at $y1 um, expected below the $trigger_band um trigger band"
        }
      }
    }
    fakeregfile_32x46 {
      incr chunk_count
      regexp {(\d+)} $name -> stream
      set expected MY
      if {$stream % 2 == 0 && abs($y1 - $core_height) > $row_height} {
        fail "macro $name is not flush with the north edge"
      }
      if {$stream % 2 == 1 && abs($y0 - $chunk_row_y) > $row_height} {
        fail "macro $name is not on the chunk row at $chunk_row_y um"
      }
    }
    fakeregfile_64x64 {
      set expected R0
      if {$x1 > $west_strip_width} {
        fail "macro $name reaches x = $x1 um, outside the west strip"
      }
    }
    fakeram7_256x34 {
      lappend filters [list $name $inst $x0 $y1]
    }
  }
  if {$expected ne "" && $orient ne $expected} {
    fail "macro $name is $orient, designed $expected"
  }
}

# Row-data pairs in data-flow order, each facing a channel of its own
set order {}
foreach key [array names row_data] {
  lappend order [list $row_data($key) $key]
}
set order [lsort -real -index 0 $order]
set keys {}
foreach item $order {
  lappend keys [lindex $item 1]
}
if {$keys ne {0,lo 1,lo 2,lo 3,lo 0,hi 1,hi 2,hi 3,hi}} {
  fail "row-data macros west to east are $keys"
} else {
  foreach {first second} {0,lo 1,lo 2,lo 3,lo 0,hi 1,hi 2,hi 3,hi} {
    set channel [expr {$row_data($second) - $row_data($first) - 16.72}]
    if {abs($channel - $pair_channel) > 0.1} {
      fail "row-data pair $first $second faces a channel of $channel um, designed $pair_channel"
    }
  }
  if {abs($row_data(0,lo) - $west_strip_width) > 0.1} {
    fail "row-data field starts at $row_data(0,lo) um, designed $west_strip_width"
  }
}

# Filter pair in the north-east corner
if {[info exists filters]} {
  set filters [lsort -dictionary -index 0 $filters]
  foreach item $filters designed {MY R0} {
    lassign $item name inst x0 y1
    if {[$inst getOrient] ne $designed} {
      fail "macro $name is [$inst getOrient], designed $designed"
    }
    if {abs($y1 - $core_height) > $row_height} {
      fail "macro $name is not flush with the north edge"
    }
  }
}
if {$failures == 0} {
  pass "macros: [llength $macros] placed on the grid as designed"
}

# ==================================================================
# Keep-outs: macro halos and hard blockages hold no cell
# ==================================================================
set blocked {}
lassign $macro_halo halo_x halo_y
foreach inst $macros {
  lassign [core_box $inst] x0 y0 x1 y1
  lappend blocked [list "halo of [plain_name $inst]" \
    [list [expr {$x0 - $halo_x + 0.01}] [expr {$y0 - $halo_y + 0.01}] \
          [expr {$x1 + $halo_x - 0.01}] [expr {$y1 + $halo_y - 0.01}]]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list "blockage" [list \
      [expr {[$box xMin] / double($dbu) - $core_x0}] [expr {[$box yMin] / double($dbu) - $core_y0}] \
      [expr {[$box xMax] / double($dbu) - $core_x0}] [expr {[$box yMax] / double($dbu) - $core_y0}]]]
  }
}
set intruders 0
foreach inst $cells {
  set box [core_box $inst]
  foreach item $blocked {
    if {[overlap $box [lindex $item 1]] > 0} {
      if {$intruders < 5} {
        fail "keep-out: [plain_name $inst] lies in the [lindex $item 0]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: [llength $blocked] halos and blockages empty"
} elseif {$intruders > 5} {
  fail "keep-out: [expr {$intruders - 5}] more cells in keep-outs"
}

# ==================================================================
# Utilization, in total and by region
# ==================================================================
# The outline holds the netlist of the floorplan stage (cells and
# macros, taps apart) at the utilization of RTL freeze. Cells that
# the tree and repair add later count against each region's limit.
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
} else {
  set floorplan_def [file join $::env(BUILD_DIR) 2_floorplan.def]
}
if {![file readable $floorplan_def]} {
  fail "utilization: no floorplan DEF $floorplan_def"
} else {
  set handle [open $floorplan_def]
  set netlist_area 0.0
  set section ""
  while {[gets $handle text] >= 0} {
    if {[regexp {^COMPONENTS\s} $text]} {
      set section components
    } elseif {[regexp {^END COMPONENTS} $text]} {
      break
    } elseif {$section eq "components" && [regexp {^\s*-\s+\S+\s+(\S+)} $text -> master_name]} {
      if {![info exists master_area($master_name)]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "check_floorplan: no LEF for $master_name in $floorplan_def"
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
          set area 0.0
        }
        set master_area($master_name) $area
      }
      set netlist_area [expr {$netlist_area + $master_area($master_name)}]
    }
  }
  close $handle
  if {$section eq ""} {
    error "check_floorplan: no COMPONENTS in $floorplan_def"
  }
  set total [expr {$netlist_area / ($core_width * $core_height)}]
  set line [format "utilization: outline %.2f%% (netlist %.0f um2 of %.0f um2 core at the floorplan)" \
    [expr {100 * $total}] $netlist_area [expr {$core_width * $core_height}]]
  if {$total > $core_utilization + 0.0005} {
    fail "$line, above [expr {100 * $core_utilization}]%"
  } else {
    pass $line
  }
}

# Region boxes from the settings, with the macro slots of the floorplan
proc snapped_length {master} {
  global dbu site_width
  set cell [[ord::get_db] findMaster $master]
  return [expr {ceil(double([$cell getHeight]) / $dbu / $site_width - 1e-6) * $site_width}]
}
set boxes [region_boxes $core_width $core_height [macro_slot_width fakeram_256x128] \
  [macro_slot_width fakeram7_256x32] \
  [snapped_length fakeregfile_32x46] $chunk_count]
foreach {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst $macros {
    set free [expr {$free - [overlap $box [core_box $inst]]}]
  }
  set used 0.0
  foreach inst $cells {
    lassign [core_box $inst] cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + ($cx1 - $cx0) * ($cy1 - $cy0)}]
    }
  }
  set share [expr {$free > 0 ? $used / $free : 1.0}]
  set line [format "utilization: region %-10s %5.1f%% of %6.0f um2 free" $name [expr {100 * $share}] $free]
  if {$share > $region_utilization_limit} {
    fail "$line, above [expr {100 * $region_utilization_limit}]%"
  } else {
    pass $line
  }
}

# ==================================================================
# Pins by edge
# ==================================================================
proc pin_place {bterm} {
  global dbu core_x0 core_y0
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return {}
}
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set edge_rules [list \
  {trig_* pf_* apb_* clk rst_n pclk presetn} north 0 $die_width \
  {axi_*}                                    west  [expr {$core_y0 + $field_height}] $die_height \
  {fill_in_*}                                west  0 [expr {$core_y0 + $field_height}] \
  {fill_out_*}                               east  0 [expr {$core_y0 + $field_height}] \
  {scan_*}                                   south 0 [expr {$core_x0 + $west_strip_width}] \
]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule_found 0
  foreach {patterns edge low high} $edge_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule_found 1
        break
      }
    }
    if {$rule_found} {
      break
    }
  }
  if {!$rule_found} {
    fail "pins: $name belongs to no group"
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pins: $name is not placed"
    continue
  }
  lassign $place x y
  switch $edge {
    north { set on_edge [expr {abs($y - $die_height) < 0.5}]; set along $x }
    south { set on_edge [expr {$y < 0.5}];                    set along $x }
    west  { set on_edge [expr {$x < 0.5}];                    set along $y }
    east  { set on_edge [expr {abs($x - $die_width) < 0.5}];  set along $y }
  }
  incr checked
  if {!$on_edge || $along < $low || $along > $high} {
    if {$misplaced < 5} {
      fail [format "pins: %s at (%.2f, %.2f), expected on the %s edge between %.1f and %.1f" $name $x $y $edge $low $high]
    }
    incr misplaced
  }
  if {[string match fill_in_* $name]} {
    set fill_height($name) $y
  }
}
foreach name [array names fill_height] {
  set twin [string map {fill_in_ fill_out_} $name]
  set place [pin_place [$block findBTerm $twin]]
  if {$place eq "" || abs([lindex $place 1] - $fill_height($name)) > 0.01} {
    if {$misplaced < 5} {
      fail "pins: $twin is not at the height of $name"
    }
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "pins: $checked on their edges, fill bits at matching heights"
} elseif {$misplaced > 5} {
  fail "pins: [expr {$misplaced - 5}] more misplaced"
}

# ==================================================================
# Routing layers
# ==================================================================
set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
foreach {kind layer} [list signal $top_signal clock $top_clock] {
  if {[scan $layer M%d level] != 1 || $level > 7} {
    fail "routing: the $kind layers of the settings reach $layer, above M7"
  }
}
set def_file [open $::env(CHECK_DEF)]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start < 0 || $nets_end < 0} {
  fail "routing: no NETS section in $::env(CHECK_DEF)"
  set high_wires 0
} else {
  set high_wires [regexp -all {(?:ROUTED|NEW) M[89] } [string range $def_text $nets_start $nets_end]]
}
if {$high_wires > 0} {
  fail "routing: $high_wires signal wire segments on M8 or M9"
} else {
  pass "routing: settings keep signals to $top_signal, no signal wire above M7"
}

# ==================================================================
# Scan chains
# ==================================================================
proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return [[$inst getMaster] getName]
    }
    set iterm $next
  }
  return deep
}

set chain_file $::env(SCAN_CHAIN_FILE)
if {![file exists $chain_file]} {
  fail "scan: no chain file $chain_file"
} else {
  set file [open $chain_file]
  set chain -1
  array set chain_clock {}
  array set chain_length {}
  array set chain_roots {}
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
      set chain_clock($chain) $clock
      set chain_length($chain) 0
      set chain_roots($chain) {}
      continue
    }
    if {$chain < 0} {
      fail "scan: line before the first chain: $line"
      continue
    }
    incr chain_length($chain)
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      fail "scan: flop $line of chain $chain is not in the layout"
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni $chain_roots($chain)} {
      lappend chain_roots($chain) $root
    }
  }
  close $file
  set chains [lsort -integer [array names chain_clock]]
  if {[llength $chains] != 32} {
    fail "scan: [llength $chains] chains, expected 32"
  }
  foreach chain $chains {
    set designed [expr {$chain == 31 ? "pclk" : "clk"}]
    if {$chain_roots($chain) ne [list $designed]} {
      fail "scan: chain $chain is clocked from $chain_roots($chain), designed $designed only"
    }
  }
  if {[llength $chains] == 32} {
    pass "scan: 32 chains, chain 31 on pclk alone, the others on clk"
  }
}

# ==================================================================
# Verdict
# ==================================================================
if {$failures > 0} {
  puts "check_floorplan: $failures failures in $::env(CHECK_DEF)"
  exit 1
}
puts "check_floorplan: all checks pass on $::env(CHECK_DEF)"
