# ------------------------------------------------------------------
# power_report.tcl
# Power of one workload at the typical corner
# ------------------------------------------------------------------

source [file join $::env(FLOW_DIR) setup.tcl]
set ::clock_tree_built 1

foreach variable {POWER_NETLIST POWER_SPEF POWER_VCD POWER_SCOPE POWER_RESULT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "power_report: $variable is not set"
  }
}
set result_file $::env(POWER_RESULT)
set work_dir [file dirname $result_file]
set stem [file rootname [file tail $result_file]]

# ==================================================================
# Design, parasitics and activity
# ==================================================================
read_verilog $::env(POWER_NETLIST)
link_design $design_name
read_constraints
read_spef $::env(POWER_SPEF)

with_output_to_variable annotation {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}
puts $annotation
if {![regexp {Annotated (\d+) pin activities} $annotation -> annotated_pins] || $annotated_pins == 0} {
  error "power_report: no pin activity read from $::env(POWER_VCD)"
}

# Every pin must take its activity from the simulation, none a default
set annotation_file [file join $work_dir $stem.annotation.rpt]
report_activity_annotation > $annotation_file
set in [open $annotation_file]
set annotation_report [read $in]
close $in
if {![regexp {unannotated\s+(\d+)} $annotation_report -> unannotated] || $unannotated != 0} {
  error "power_report: pins without simulated activity, see $annotation_file"
}

# ==================================================================
# Groups and instances
# ==================================================================
report_power -digits 6
set groups_file [file join $work_dir $stem.groups.json]
report_power -digits 6 -format json > $groups_file
set instances_file [file join $work_dir $stem.instances.json]
report_power -digits 6 -format json -instances [get_cells *] > $instances_file

# ==================================================================
# Units
# ==================================================================
# Each stream engine is its own unit. unit_members gives every unit its
# registers by name and the logic that feeds them alone.
set power_units {
  trigger          {u_trigger.*}
  row_cache        {u_rowcache.*}
  match            {u_match.*}
  stream_0         {{u_stream_gen\[0\].*}}
  stream_1         {{u_stream_gen\[1\].*}}
  stream_2         {{u_stream_gen\[2\].*}}
  stream_3         {{u_stream_gen\[3\].*}}
  stream_4         {{u_stream_gen\[4\].*}}
  stream_5         {{u_stream_gen\[5\].*}}
  stream_6         {{u_stream_gen\[6\].*}}
  stream_7         {{u_stream_gen\[7\].*}}
  log_appender     {u_logapp.*}
  issue_filter     {u_issue.*}
  axi              {u_axi.*}
  fill_pipe        {u_fillpipe.*}
  apb_registers    {u_regs.* u_apb.*}
}
set stream_count [llength [get_cells -quiet {u_stream_gen*u_chunk.u_macro}]]
if {$stream_count != 8} {
  # A netlist with another stream count gets one unit an engine
  set kept {}
  foreach {unit patterns} $power_units {
    if {![string match stream_* $unit]} {
      lappend kept $unit $patterns
    }
  }
  for {set index 0} {$index < $stream_count} {incr index} {
    lappend kept stream_$index [list "u_stream_gen\\\[$index\\\].*"]
  }
  set power_units $kept
}

array set members [unit_members $power_units]
set block [ord::get_db_block]
foreach unit [array names members] {
  foreach inst $members($unit) {
    set owner($inst) $unit
  }
}

# Macros by name
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit patterns} $power_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set owner($inst) $unit
      }
    }
  }
  if {![info exists owner($inst)]} {
    error "power_report: macro $name belongs to no unit"
  }
}

# Clock gates, clock buffers and the remaining logic join the unit that
# every one of their sinks belongs to, from the leaves back to the root.
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[info exists owner($inst)]} {
      continue
    }
    set sink_units {}
    set sinks 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set sink_units [list shared]
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        incr sinks
        set target [$sink getInst]
        if {[info exists owner($target)]} {
          lappend sink_units $owner($target)
        } else {
          lappend sink_units pending
        }
      }
    }
    set sink_units [lsort -unique $sink_units]
    if {$sinks > 0 && [llength $sink_units] == 1 && $sink_units ni {pending shared}} {
      set owner($inst) $sink_units
      set changed 1
    }
  }
}

# Fillers, taps and decaps draw leakage only and form a row of their own
set out [open [file join $work_dir $stem.units.tsv] w]
foreach inst [$block getInsts] {
  if {[info exists owner($inst)]} {
    set unit $owner($inst)
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    set unit physical
  } else {
    set unit shared
  }
  puts $out "$unit\t[string map {\\ {}} [$inst getName]]"
}
close $out

# ==================================================================
# Result
# ==================================================================
set out [open $result_file w]
puts $out "\{"
puts $out "  \"netlist\": \"$::env(POWER_NETLIST)\","
puts $out "  \"spef\": \"$::env(POWER_SPEF)\","
puts $out "  \"annotated_pins\": $annotated_pins,"
puts $out "  \"groups_file\": \"$groups_file\","
puts $out "  \"instances_file\": \"$instances_file\","
puts $out "  \"units_file\": \"[file join $work_dir $stem.units.tsv]\","
puts $out "  \"unit_order\": \[[join [lmap {unit patterns} $power_units {format {"%s"} $unit}] {, }], \"shared\", \"physical\"\]"
puts $out "\}"
close $out
puts "power_report: $result_file"
