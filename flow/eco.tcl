# ------------------------------------------------------------------
# eco.tcl
# Repair of the last violations on the routed design
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1
load_stage 5_route

read_extracted [file join $build_dir 6_eco_before.spef]
report_stage 6_eco_before

# ==================================================================
# Clock balance on extracted wires
# ==================================================================
# The tree builder balances its own model of the tree, which the
# extracted wires do not follow: the register clock pins of run 56
# spread over 76 ps at the slow corner, while 99% of them lie within
# 41 ps. The ends are a few leaf nets behind register-level gates that
# drive their flops one buffer level short, which come early, and the
# tag and log staging macros, whose gates stand far from their clock
# pins or from the leaf buffers beside them, which come late. Each leaf
# net whose sinks all come before the window below the latest flop
# takes a buffer beside its driver. A register-level gate with a sink
# after the window takes its best size, and so does each tree buffer
# below it. On the first call a macro pin after the window has its far
# gate moved beside the pin, or beside the leaf buffer that drives the
# pin. Returns the nets whose wires are to be routed again.
proc clock_balance {move_gates} {
  global block balance_percentile balance_window balance_step balance_buffer balance_gate_reach balance_leaf_reach
  global balance_gate_sinks balance_gate_sizes cts_buffer
  set dbu [$block getDefUnits]
  set touched {}

  # Latest flop, the arrival that the window hangs from, and the
  # arrivals of each leaf net. A few late flops must not pull the window
  # over the whole tree: with the latest flop 130 ps behind the earliest,
  # run 76 buffered 1,762 leaf nets and then needed 6,000 hold buffers.
  # The window therefore hangs from the flop at balance_percentile.
  set sink_pins [all_registers -clock clk -clock_pins]
  set flop_arrivals {}
  foreach pin $sink_pins {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  set latest_flop [lindex $flop_arrivals end]
  set latest [lindex $flop_arrivals \
    [expr {int(floor($balance_percentile / 100.0 * ([llength $flop_arrivals] - 1)))}]]
  set window_start [expr {$latest - $balance_window}]
  # A macro pin is late from the window's top on. Tested against the
  # latest flop, the tag macros of run 78 hid behind a branch of twelve
  # flops at 634 ps.
  set late_macro_pins {}
  foreach pin $sink_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest && [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend late_macro_pins [get_full_name $pin]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    incr leaf_sinks($net)
    if {![info exists leaf_latest($net)] || $arrival > $leaf_latest($net)} {
      set leaf_latest($net) $arrival
    }
    if {![info exists leaf_earliest($net)] || $arrival < $leaf_earliest($net)} {
      set leaf_earliest($net) $arrival
    }
  }
  puts [format "clock balance: latest flop %.1f ps, %.1f ps at the percentile, window from %.1f ps, late macro pins: %s" \
    $latest_flop $latest $window_start $late_macro_pins]

  # Early leaf nets
  set delayed 0
  foreach net [lsort [array names leaf_latest]] {
    if {$leaf_earliest($net) >= $window_start || $leaf_latest($net) + $balance_step > $latest} {
      continue
    }
    set db_net [$block findNet $net]
    set driver ""
    foreach other [$db_net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell $balance_buffer -net [get_nets $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance -net_name clock_balance]
    puts [format "clock balance: %s from %.1f to %.1f ps gets %s" $net \
      $leaf_earliest($net) $leaf_latest($net) [get_full_name $buffer]]
    lappend touched $db_net
    incr delayed
  }

  # Nearest clock gate above each leaf net. A gate with another gate
  # below it belongs to a unit and is left as the tree built it.
  foreach net [array names leaf_latest] {
    set gate [gate_above [get_nets $net]]
    if {$gate eq ""} {
      continue
    }
    lappend gate_leaves($gate) $net
    incr gate_sinks($gate) $leaf_sinks($net)
    if {![info exists gate_latest($gate)] || $leaf_latest($net) > $gate_latest($gate)} {
      set gate_latest($gate) $leaf_latest($net)
    }
  }
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set parent [gate_above [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]]
    set gate_sinks($parent) [expr {$balance_gate_sinks + 1}]
  }

  # Late register-level gates and the buffers below them. A gate tries
  # only the sizes with the small clock pin, since a DC cell loads its
  # leaf with 5.9 fF against 2.2 fF. On run 78's final layout a dozen DC
  # gates on one leaf made other sinks of that leaf late.
  set cells_sized 0
  foreach gate [lsort [array names gate_latest]] {
    if {$gate_latest($gate) <= $latest || $gate_sinks($gate) > $balance_gate_sinks} {
      continue
    }
    set cell [get_cells $gate]
    set master [get_property $cell ref_name]
    set arrival $gate_latest($gate)
    if {[regexp {^(ICG[^_]+)_(.*)$} $master -> size flavor]} {
      set step [lsearch -exact $balance_gate_sizes $size]
      if {$step >= 0} {
        set masters [lmap size [lrange $balance_gate_sizes $step end] {string cat ${size}_ $flavor}]
        set arrival [best_size $cell $masters $gate_leaves($gate)]
      }
    }
    set changes [list "$master to [get_property $cell ref_name]"]
    set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $nets]} {
      set below {}
      foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set buffer [get_cells -of_objects $load]
        set buffer_master [get_property $buffer ref_name]
        if {$buffer_master ni $cts_buffer} {
          continue
        }
        set arrival [best_size $buffer $cts_buffer $gate_leaves($gate)]
        if {[get_property $buffer ref_name] ne $buffer_master} {
          lappend changes "[get_full_name $buffer] to [get_property $buffer ref_name]"
        }
        lappend below [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      }
      set nets $below
    }
    if {[get_property $cell ref_name] eq $master} {
      set changes [lrange $changes 1 end]
    }
    incr cells_sized [llength $changes]
    puts [format "clock balance: gate %s of %d sinks from %.1f to %.1f ps: %s" \
      $gate $gate_sinks($gate) $gate_latest($gate) $arrival [join $changes ", "]]
  }

  # Late macro pins
  if {!$move_gates} {
    set late_macro_pins {}
  }
  set gates_moved 0
  foreach name $late_macro_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set macro [$iterm getInst]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_master [[$driver getMaster] getName]

    # A gate far from the leaf buffer beside its macro joins the buffer.
    # Run 68 took the buffer out instead, and the gate then drove the
    # buffer's wire at 112 ps of slew.
    if {[string match BUF* $driver_master]} {
      set upper [[$driver findITerm A] getNet]
      set gate ""
      foreach other [$upper getITerms] {
        if {[$other isOutputSignal]} {
          set gate [$other getInst]
        }
      }
      if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      lassign [$gate getLocation] gate_x gate_y
      if {abs($gate_x - $x) + abs($gate_y - $y) <= $balance_leaf_reach * $dbu} {
        continue
      }
      set group [$gate getGroup]
      if {$group ne "NULL"} {
        $group removeInst $gate
      }
      $gate setLocation $x $y
      puts "clock balance: gate [$gate getName] of $name moved from $gate_x $gate_y to its leaf at $x $y"
      incr gates_moved
      continue
    }
    if {![string match ICG* $driver_master]} {
      continue
    }

    # A gate far from its macro's pin goes beside the pin, on the side
    # of the macro that holds it
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$driver getLocation] gate_x gate_y
    if {abs($gate_x - $pin_x) + abs($gate_y - $pin_y) <= $balance_gate_reach * $dbu} {
      continue
    }
    set box [$macro getBBox]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set sides [list \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 2 * $height}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $height}]] \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 2 * $width}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $width}] $pin_y]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
    set group [$driver getGroup]
    if {$group ne "NULL"} {
      $group removeInst $driver
    }
    $driver setLocation $x $y
    puts "clock balance: gate [$driver getName] of $name moved from $gate_x $gate_y to $x $y"
    incr gates_moved
  }
  puts "clock balance: $delayed leaf nets delayed, $cells_sized clock cells sized, $gates_moved macro gates moved"
  return $touched
}

# Nearest clock gate above a clock net, through the tree's buffers
proc gate_above {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  while {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![string match BUF* $master]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  return ""
}

# Sizes a clock cell to whichever of the masters brings the latest sink
# on the nets earliest, and returns that arrival
proc best_size {cell masters nets} {
  set original [get_property $cell ref_name]
  set best $original
  set best_latest [latest_arrival $nets]
  foreach master $masters {
    if {$master eq $original} {
      continue
    }
    replace_cell $cell $master
    set arrival [latest_arrival $nets]
    if {$arrival < $best_latest} {
      set best $master
      set best_latest $arrival
    }
  }
  replace_cell $cell $best
  return $best_latest
}

# Latest sink arrival on the given nets
proc latest_arrival {nets} {
  set latest 0.0
  foreach net $nets {
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# ==================================================================
# Repair rounds
# ==================================================================
# A threshold swap keeps the footprint and the pins, so a master is
# noted without its flavor suffix and such a swap keeps its wires.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base
  return $base
}


# Each round repairs on the extracted wires of the last route, with
# each corner timed on its own reading. Slew repair comes first, then
# setup repair at the slow corner on a miss, with the logic kept, then
# hold repair at the fast corner, which may not take the slow corner's
# setup slack below the margin. New cells are placed and timed on
# global routes, which the detailed router does not always follow, so
# a later round repairs what the first one left on the real wires.
set eco_rounds 6
# New buffers are sized on global routes, and the detailed router's
# wires come out longer, so slew is repaired with a margin in percent
set eco_slew_margin 20
set eco_slew_buffer BUFx4_ASAP7_75t_R
# A routed wire longer than this many times its pins' span, plus the
# slack in um, counts as a detour
set eco_detour_ratio 3.0
set eco_detour_slack 20.0
# Clock balance in the first rounds: the percentile of the flop arrivals
# that the window hangs from, the window in ps below that arrival as
# timed here, with the 5% derate (40 ps without it), the least
# delay that a buffer adds, the cell, and the reach in um of a macro's
# gate from its clock pin and from the leaf buffer beside the macro.
# The window leaves 10 ps of the 50 ps skew limit to the sinks above the
# percentile, which stood up to 8 ps above it on run 78 once its late
# gates were sized.
set balance_rounds     2
set balance_percentile 99.0
set balance_window     42.0
set balance_step       10.0
set balance_buffer     BUFx12_ASAP7_75t_R
set balance_gate_reach 45
set balance_leaf_reach 10
# Late gates of at most this many sinks take the best of these sizes
set balance_gate_sinks 32
set balance_gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set block [ord::get_db_block]
set slow [sta::find_corner slow]
set fast [sta::find_corner fast]
set eco_nets 0
set repair_rounds 0
set drc_report [file join $report_dir 6_eco.drc.rpt]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    read_extracted [file join $build_dir 6_eco_round.spef]
    set patched 0
  }
  set setup_slack [sta::worst_slack -corner $slow -max]
  set hold_slack [sta::worst_slack -corner $fast -min]
  set slew_pins [slew_violations]
  puts [format "ECO round %d: slow setup %.1f ps, fast hold %.1f ps, %d pins over slew" \
    $round $setup_slack $hold_slack $slew_pins]
  if {$round > 1 && $setup_slack >= $setup_margin && $hold_slack >= 0 && $slew_pins == 0} {
    break
  }

  # Cells that stay are locked around legalization, so that only new
  # and resized cells move
  remove_fillers
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [footprint $inst]]
  }

  global_route -start_incremental
  set balanced {}
  if {$round <= $balance_rounds} {
    set balanced [clock_balance [expr {$round == 1}]]
  }
  repair_design_with_scan -slew_margin $eco_slew_margin

  # Repair buffers no routed net for its length. A load still over its
  # slew limit gets a buffer half way along from its driver. Run 34 kept
  # one scan enable buffer 80 um from its driver at 330 ps through six
  # rounds, and a buffer beside such a load left it as slow.
  set slew_report [file join $report_dir 6_eco.slew.rpt]
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators > $slew_report
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $slew_report]
  set slow_loads {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend slow_loads $name
    }
  }
  close $handle
  set near_buffers 0
  set detoured {}
  foreach name [lsort -unique $slow_loads] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set load_inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$load_inst getLocation] load_x load_y
    lassign [$driver_inst getLocation] driver_x driver_y
    set dbu [$block getDefUnits]

    # A wire far longer than its pins' span is a detour of the router,
    # which a buffer between the pins only repeats. Run 42 grew a chain
    # of four such buffers across a chunk macro, the last wire 317 um
    # long for 9 um of span, so the net is routed again instead.
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set wire [$net getWire]
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$wire ne "NULL" && [$wire getLength] / double($dbu) > $eco_detour_ratio * $span + $eco_detour_slack} {
      set iterm [$block findITerm [get_full_name $pin]]
      $iterm disconnect
      $iterm connect $net
      lappend detoured $net
      continue
    }
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins $pin \
      -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name load_half -net_name load_half
    incr near_buffers
  }
  puts "ECO round $round: $near_buffers loads over slew buffered half way, [llength $detoured] detoured nets routed again"
  if {[sta::worst_slack -corner $slow -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  }
  if {[sta::worst_slack -corner $fast -min] < $hold_margin} {
    repair_hold -hold_margin $hold_margin -setup_margin $setup_margin
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $before($name) 1] eq [footprint $inst]} {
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

  # The router keeps the wires of untouched nets. Those of every net on
  # a new, moved or resized cell are taken up, so that it routes them
  # anew.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [footprint $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique [concat $touched $detoured $balanced]]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [llength $touched] nets rerouted"
  incr repair_rounds
  incr eco_nets [llength $touched]
  global_route -end_incremental

  # A round's route that ends with markers goes on in a second call,
  # as the first route does. One of run 26 left 47 in the channel of
  # ways 0 and 1 high, and extraction refuses shorted wires.
  for {set call 1} {$call <= $detailed_route_calls} {incr call} {
    detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_end_iter \
      -or_seed $route_seed
    set violations [drt::detailed_route_num_drvs]
    puts "ECO round $round, route call $call: $violations violations"
    if {$violations == 0} {
      break
    }
  }
  if {$violations > 0} {
    error "eco: round $round ends with $violations routing violations"
  }
  set patched 1
}

# Extraction drops the router's patches. The router runs once more if
# the last round ended on an extraction, and restores them.
if {!$patched} {
  detailed_route -output_drc $drc_report -droute_end_iter $detailed_route_end_iter \
    -or_seed $route_seed
  set violations [drt::detailed_route_num_drvs]
}

# ==================================================================
# Fill and figures
# ==================================================================
filler_placement $filler_cells
global_connect
check_placement

stage_hook eco
save_stage 6_eco
read_extracted [file join $build_dir 6_eco.spef]
report_stage 6_eco
set figures [open [file join $report_dir 6_eco.figures] a]
puts $figures [format "%-22s %d" drc_violations $violations]
puts $figures [format "%-22s %d" eco_nets $eco_nets]
puts $figures [format "%-22s %d" eco_rounds $repair_rounds]
close $figures
