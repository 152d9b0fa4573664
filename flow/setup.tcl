# ------------------------------------------------------------------
# setup.tcl
# Libraries, design, constraints and stage helpers
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) settings.tcl]

set build_dir  $::env(BUILD_DIR)
set report_dir [file join $build_dir reports]
file mkdir $report_dir
set_thread_count $thread_count

# ==================================================================
# Technology and cell views
# ==================================================================
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt $vt_flavors {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}

# ==================================================================
# Liberty by corner
# ==================================================================
# The macros have a typical view only, so it serves every corner. A
# view session loads its own corner alone, so that no other corner's
# delays reach its timing model.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  set tag $corner_lib_tag($corner)
  foreach vt $vt_flavors {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                            SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner \
        [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$suffix]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner [file join $platform_dir lib NLDM $master.lib]
  }
}

# ==================================================================
# Stage helpers
# ==================================================================
proc read_constraints {} {
  global platform_dir upper_layer_resistance dont_use_cells
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $::env(SDC_FILE)
  source [file join $platform_dir setRC.tcl]
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $upper_layer_resistance($layer)
  }
  set_dont_use $dont_use_cells
}

# Hold repair with the hold buffers freed
proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  repair_timing -hold {*}$args
  set_dont_use $hold_cells
}

# The functional SDC holds scan_en by case analysis, so the timer
# gives its tree no slew and repair would pass it by. Sign-off judges
# slew in both modes, so the case is lifted while repair runs.
proc repair_design_with_scan {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# Pins over their slew limit, scan_en tree included
proc slew_violations {} {
  unset_case_analysis [get_ports scan_en]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $count
}

proc load_netlist {} {
  global design_name
  read_verilog $::env(NETLIST)
  link_design $design_name
  read_constraints
}

proc load_stage {stage} {
  global build_dir signal_layers clock_layers
  read_db [file join $build_dir $stage.odb]
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
  write_verilog [file join $build_dir $stage.v]
}

# The extractor hands its result to the timer only through a SPEF.
# Each corner reads it back alone, as sign-off does; read so, the two
# corners of one session time as each corner does in a session of its
# own.
proc read_extracted {spef} {
  global platform_dir corners
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Registers of each unit by name pattern, with the logic that feeds
# those registers and no other unit's. Takes {name patterns ...} and
# returns {name instances ...}. The walk goes back from each unit's
# register inputs through combinational cells and stops at registers,
# macros and ports; clock and scan pins are not followed.
proc unit_members {units} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set owner($inst) $unit
          lappend members($unit) $inst
          break
        }
      }
      if {[info exists owner($inst)]} {
        break
      }
    }
  }
  foreach {unit patterns} $units {
    if {![info exists members($unit)]} {
      error "unit_members: $unit matches no cell"
    }
  }

  foreach {unit patterns} $units {
    set front $members($unit)
    array unset seen
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[info exists owner($source)] || [info exists seen($source)]
              || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set seen($source) 1
          lappend reached($source) $unit
          lappend next $source
        }
      }
      set front $next
    }
  }
  foreach {inst units_reached} [array get reached] {
    if {[llength $units_reached] == 1} {
      lappend members($units_reached) $inst
    }
  }

  # Logic that feeds no register, only macros or ports, goes with the
  # one unit whose registers drive it (the refill buffers' entry muxes
  # into the chunk macros, say).
  foreach {unit patterns} $units {
    set front $members($unit)
    array unset seen
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal]} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          foreach sink [$net getITerms] {
            set target [$sink getInst]
            set master [$target getMaster]
            if {![$sink isInputSignal] || [info exists owner($target)] || [info exists reached($target)]
                || [info exists seen($target)] || [$master isBlock] || [$master isSequential]} {
              continue
            }
            set seen($target) 1
            lappend fed($target) $unit
            lappend next $target
          }
        }
      }
      set front $next
    }
  }
  foreach {inst units_feeding} [array get fed] {
    if {[llength $units_feeding] == 1} {
      lappend members($units_feeding) $inst
    }
  }
  return [array get members]
}

# Cells that repair, the clock tree or scan put inside a fence belong
# to no group, and legalization would push them out of it. Each joins
# the fence it stands in.
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
      lassign $region x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "adopt_into_fences: $adopted cells joined the fence they stand in"
}

# Fences taken off and put back, with their members, for a step whose
# new cells must reach the fenced area
proc lift_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    lappend fences [list [$region getName] $boxes $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name boxes members
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}

# Optional hook of the tool set, sourced at the named point of a stage
proc stage_hook {point} {
  if {[info exists ::env(STAGE_HOOK_DIR)]} {
    set hook [file join $::env(STAGE_HOOK_DIR) $point.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# Stage figures, one "key value" pair a line, for the run table
proc report_stage {stage} {
  global report_dir corners
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]] \
                && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set out [open [file join $report_dir $stage.figures] w]
  puts $out [format "%-22s %s" stage $stage]
  puts $out [format "%-22s %d" instances $cell_count]
  puts $out [format "%-22s %.1f" cell_area_um2 $cell_area]
  puts $out [format "%-22s %.1f" macro_area_um2 $macro_area]
  puts $out [format "%-22s %.1f" core_area_um2 $core_area]
  puts $out [format "%-22s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[llength [all_clocks]] > 0} {
    puts $out [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
    puts $out [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
    puts $out [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
    puts $out [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
    foreach corner_name $corners {
      set corner [sta::find_corner $corner_name]
      puts $out [format "%-22s %.1f" setup_wns_${corner_name}_ps [sta::worst_slack -corner $corner -max]]
      puts $out [format "%-22s %.1f" hold_wns_${corner_name}_ps [sta::worst_slack -corner $corner -min]]
    }
    puts $out [format "%-22s %d" slew_pins [slew_violations]]
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -format end > [file join $report_dir $stage.setup_ends.rpt]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    > [file join $report_dir $stage.setup_paths.rpt]
  report_checks -path_delay min -group_path_count 3 > [file join $report_dir $stage.hold_paths.rpt]
}
