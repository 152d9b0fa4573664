# ------------------------------------------------------------------
# flow_gate.tcl
# CI gate on a stage database of the flow
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]

set stage   $::env(GATE_STAGE)
set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set faults  0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# Project rows of the pending list, keys without a colon. The routed
# slack rows give their figure in ps right after the key, and a routed
# stage may be no worse than that figure less the margin.
set slack_rows   {flow_setup_slack flow_hold_slack}
set slack_margin 2.0
set open_rows {}
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string match "#*" $key] || [string first ":" $key] >= 0} {
      continue
    }
    lappend open_rows $key
    if {$key in $slack_rows} {
      if {[regexp {^\S+\s+([-+]?[0-9]+(?:\.[0-9]+)?)\s+ps\M} [string trim $line] -> figure]} {
        set row_figure($key) $figure
      } else {
        fault "pending row $key gives no slack figure in ps after its key"
      }
    }
  }
  close $handle
}

# ==================================================================
# Database and constraints
# ==================================================================
if {[string compare $stage 4_cts] >= 0} {
  set ::clock_tree_built 1
}
load_stage $stage
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# ==================================================================
# Macros: inside the core, on the grid, legal orientation
# ==================================================================
set core [$block getCoreArea]
set grid [[[$block getDataBase] getTech] getManufacturingGrid]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180 R90 R270 MXR90 MYR90}} {
    fault "macro $name has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fault "macro $name is not fixed ([$inst getPlacementStatus])"
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros $macro_count"
if {$macro_count != 24} {
  fault "$macro_count macros, 24 expected"
}

# ==================================================================
# Placement legality
# ==================================================================
set placement_report [file join $report_dir $stage.gate_placement.rpt]
if {[catch {check_placement -report_file_name $placement_report} message]} {
  fault "check_placement: $message"
}

# ==================================================================
# Supplies: every supply pin on its net, each net in one piece
# ==================================================================
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
puts "open_supply_pins $open_supply"
if {$open_supply} {
  fault "$open_supply supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "check_power_grid $net: $message"
  }
}

# ==================================================================
# Routing: every signal net with two or more pins has wires
# ==================================================================
if {[string compare $stage 5_route] >= 0} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "unrouted_nets $unrouted"
  if {$unrouted} {
    fault "$unrouted signal nets are not routed"
  }
  set drc_report [file join $report_dir $stage.drc.rpt]
  if {![file exists $drc_report]} {
    fault "no router DRC report $drc_report"
  } else {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    puts "router_violations $markers"
    if {$markers && "flow_router_drc" ni $open_rows} {
      fault "$markers router DRC violations, not in the pending list"
    }
  }
}

# ==================================================================
# Slack of both modes at both corners
# ==================================================================
# A routed stage is timed on the SPEF that the stage extracted, each
# corner reading it alone as sign-off does
set routed [expr {[string compare $stage 5_route] >= 0}]
proc read_parasitics {} {
  global routed build_dir stage corners
  if {!$routed} {
    estimate_parasitics -placement
    return 1
  }
  set spef [file join $build_dir $stage.spef]
  if {![file exists $spef]} {
    fault "$spef is missing, so the routed slack cannot be read"
    return 0
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  return 1
}

# The shift constraints replace the functional ones in a mode of their
# own, and the parasitics are read again for it.
set timed 0
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
    read_sdc $::env(SHIFT_SDC_FILE)
  }
  if {![read_parasitics]} {
    break
  }
  incr timed
  foreach {check row sign} {setup flow_setup_slack -max hold flow_hold_slack -min} {
    set slack [sta::worst_slack $sign]
    puts [format "%s_wns_%s_ps %.1f" $check $mode $slack]
    if {$routed && [info exists row_figure($row)]} {
      if {$slack < $row_figure($row) - $slack_margin} {
        fault [format "%s %s slack %.1f ps is worse than the %.1f ps of row %s by more than %.1f ps" \
          $mode $check $slack $row_figure($row) $row $slack_margin]
      }
    } elseif {$slack < 0 && $row ni $open_rows} {
      fault [format "%s %s slack %.1f ps, not in the pending list" $mode $check $slack]
    }
  }
}
if {$timed < 2} {
  fault "slack was timed in $timed of the two modes"
}

# ==================================================================
# Verdict
# ==================================================================
if {$faults} {
  puts "GATE FAIL $stage: $faults faults"
  exit 1
}
puts "GATE PASS $stage"
