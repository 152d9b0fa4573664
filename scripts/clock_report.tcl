# ------------------------------------------------------------------
# clock_report.tcl
# Clock skew, insertion delay and slew, by branch
# ------------------------------------------------------------------

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set def_file     [setting DEF ""]
set corner       [setting CORNER slow]
set sdc_file     [setting SDC constraints/zaurak_tpf.func.sdc]
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set clock_name   [setting CLOCK clk]
set spef_file    [setting SPEF none]

# The specification's clock tree targets: skew among register and
# macro clock pins at every corner, clock pin slew at the typical
# corner and insertion delay at the slow corner
set skew_limit_ps      [setting SKEW_LIMIT_PS 50]
set slew_limit_ps      [setting SLEW_LIMIT_PS 60]
set insertion_limit_ps [setting INSERTION_LIMIT_PS 550]
set slew_corner        typical
set insertion_corner   slow

set lib_tags {slow SS fast FF typical TT}
if {![dict exists $lib_tags $corner]} {
  fail "CORNER is $corner, not slow, fast or typical"
}
foreach file [list $def_file $sdc_file] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------
# Views of one corner
# ------------------------------------------------------------------

set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46 fakeregfile_64x64}

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master $macro_masters {
  read_lef [file join $platform_dir lef $master.lef]
}

set tag [dict get $lib_tags $corner]
foreach flavor {RVT LVT SLVT} {
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                          SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$suffix]
  }
}
# The macros have a typical view only, which serves both corners
foreach master $macro_masters {
  read_liberty [file join $platform_dir lib NLDM $master.lib]
}

# ------------------------------------------------------------------
# Layout, constraints and parasitics
# ------------------------------------------------------------------

read_def $def_file
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Derates are taken off so that the figures are the tree's own delays
unset_timing_derate

if {$spef_file ne "none"} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} else {
  source [file join $platform_dir setRC.tcl]
  # Clock nets are routed on M5, so their estimate takes its resistance
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

if {[llength [get_clocks -quiet $clock_name]] != 1} {
  fail "no clock $clock_name in the constraints"
}

# ------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------

set register_pins [all_registers -clock $clock_name -clock_pins]

set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -clock_pins]]
}
set unclocked [expr {[llength [all_registers -clock_pins]] - $clocked}]

set macro_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    set names [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {[get_property $pin is_clock] && [lsearch -exact $names $clock_name] >= 0} {
      lappend macro_pins $pin
    }
  }
}
set macro_cells [llength [get_cells -quiet -filter "ref_name =~ fake*"]]

# Tree cells: buffers and inverters that drive a clock net
set tree_cells 0
foreach cell [get_cells -quiet -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV* || ref_name =~ HB*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      incr tree_cells
    }
  }
}

# ------------------------------------------------------------------
# Latency of each sink
# ------------------------------------------------------------------

set time_scale_ps [expr {[sta::unit_scale time] / 1e-12}]
set faults {}

# Branch of a clock pin: the nearest named clock gate above it, through
# buffers and the register-level gates of synthesis
proc branch_of {pin} {
  global branch_cache
  set net [get_nets -of_objects $pin]
  set walked {}
  while {1} {
    set name [get_full_name $net]
    if {[info exists branch_cache($name)]} {
      set branch $branch_cache($name)
      break
    }
    lappend walked $name
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set branch "clock pin"
      break
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[string match ICG* [get_property $cell ref_name]] && ![string match clockgate* $cell_name]} {
      set branch [regsub {\.u_icg$} $cell_name {}]
      break
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"] 0]
    if {$input eq ""} {
      set branch "clock pin"
      break
    }
    set net [get_nets -of_objects $input]
  }
  foreach name $walked {
    set branch_cache($name) $branch
  }
  return $branch
}

set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
set slew_over 0
set slew_worst 0.0
set slew_worst_pin ""
foreach pin [concat $register_pins $macro_pins $gate_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew]} {
    lappend faults "no slew at [get_full_name $pin]"
    continue
  }
  set slew [expr {$slew * $time_scale_ps}]
  set branch [branch_of $pin]
  if {![info exists branch_slew($branch)] || $slew > $branch_slew($branch)} {
    set branch_slew($branch) $slew
  }
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit_ps} {
    incr slew_over
  }
}
set summary {}
set all_latencies {}
foreach {group pins} [list registers $register_pins macros $macro_pins] {
  set latencies {}
  set missing 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr missing
      if {$missing <= 5} {
        puts "no arrival at [get_full_name $pin]"
      }
      continue
    }
    set latency [expr {$arrival * $time_scale_ps}]
    lappend latencies $latency
    lappend branch_latency([branch_of $pin]) $latency
  }
  if {$missing > 0} {
    lappend faults "$missing $group clock pins have no arrival"
  }
  if {[llength $latencies] == 0} {
    lappend faults "no $group clock pins on $clock_name"
    continue
  }
  set sorted [lsort -real $latencies]
  set total 0.0
  foreach latency $latencies {
    set total [expr {$total + $latency}]
  }
  puts [format "%-10s %6d pins  min %8.1f  mean %8.1f  max %8.1f ps" $group [llength $latencies] \
          [lindex $sorted 0] [expr {$total / [llength $latencies]}] [lindex $sorted end]]
  lappend all_latencies {*}$latencies
}

if {$macro_cells > 0 && [llength $macro_pins] == 0} {
  lappend faults "$macro_cells macros but none has a clock pin on $clock_name"
}
if {$unclocked > 0} {
  lappend faults "$unclocked register clock pins are reached by no clock"
}
if {$tree_cells == 0} {
  lappend faults "no buffer or inverter drives a clock net, so no tree was built"
}

# ------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------

puts [format "%-40s %6s %8s %8s %8s" branch sinks "min ps" "max ps" "slew ps"]
foreach branch [lsort [array names branch_latency]] {
  set sorted [lsort -real $branch_latency($branch)]
  puts [format "%-40s %6d %8.1f %8.1f %8.1f" $branch [llength $sorted] [lindex $sorted 0] \
          [lindex $sorted end] $branch_slew($branch)]
}

puts "corner     $corner"
puts "parasitics $parasitics"
puts "tree cells $tree_cells"

# ------------------------------------------------------------------
# Figures and verdict
# ------------------------------------------------------------------

if {[llength $all_latencies] > 0} {
  set sorted [lsort -real $all_latencies]
  set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  puts [format "FIGURE clock_skew_%s_ps %.1f" $corner $skew]
  puts [format "FIGURE clock_insertion_%s_ps %.1f" $corner [lindex $sorted end]]
  if {$skew > $skew_limit_ps} {
    lappend faults [format "skew %.1f ps over the limit of %.1f ps" $skew $skew_limit_ps]
  }
  if {$corner eq $insertion_corner && [lindex $sorted end] > $insertion_limit_ps} {
    lappend faults [format "insertion delay %.1f ps over the limit of %.1f ps" \
      [lindex $sorted end] $insertion_limit_ps]
  }
}
puts [format "FIGURE clock_slew_%s_ps %.1f" $corner $slew_worst]
puts "worst slew at $slew_worst_pin"
if {$corner eq $slew_corner && $slew_over > 0} {
  lappend faults [format "%d clock pins over the slew limit of %.1f ps" $slew_over $slew_limit_ps]
}

foreach fault $faults {
  puts "fault: $fault"
}
set failed [expr {[llength $faults] > 0}]
puts [expr {$failed ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]

# A planted fault must fail
if {[setting EXPECT_FAIL 0]} {
  puts [expr {$failed ? "CLOCK REPORT CAUGHT: the bad input failed" : "CLOCK REPORT MISSED: the bad input passed"}]
  exit [expr {$failed ? 0 : 1}]
}
exit $failed
