# ------------------------------------------------------------------
# rc_correlation.tcl
# One routed stage timed on each parasitic source
# ------------------------------------------------------------------

proc fail {message} {
  puts "RC CORRELATION FAIL: $message"
  exit 2
}

foreach name {FLOW_DIR BUILD_DIR PLATFORM_DIR SDC_FILE RC_DIR RC_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
source [file join $::env(FLOW_DIR) settings.tcl]

set step      $::env(RC_STEP)
set stage     [expr {[info exists ::env(RC_STAGE)] ? $::env(RC_STAGE) : "5_route"}]
set db_file   [file join $::env(BUILD_DIR) $stage.odb]
set spef_file [file join $::env(BUILD_DIR) $stage.spef]
set rc_dir    $::env(RC_DIR)
if {$step ni {estimates timing}} {
  fail "RC_STEP is $step, not estimates or timing"
}
foreach file [list $db_file $spef_file $::env(SDC_FILE)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# ------------------------------------------------------------------
# Stage at the slow corner, as load_stage reads it
# ------------------------------------------------------------------

define_corners slow
foreach vt $vt_flavors {
  set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  foreach {group suffix} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                          SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty -corner slow \
      [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_$corner_lib_tag(slow)_nldm_$suffix]
  }
}
foreach master $macro_masters {
  read_liberty -corner slow [file join $platform_dir lib NLDM $master.lib]
}
read_db $db_file

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Platform values, as read_constraints and the clock tree stage set them
proc platform_values {} {
  global platform_dir upper_layer_resistance clock_wire_layer
  source [file join $platform_dir setRC.tcl]
  foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance $upper_layer_resistance($layer)
  }
  set_wire_rc -clock -layer $clock_wire_layer
}
platform_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set corner [sta::find_corner slow]

# ==================================================================
# Estimates of every net, for the fit
# ==================================================================
if {$step eq "estimates"} {
  set out [open [file join $rc_dir values.tsv] w]
  puts $out [format "value\tsignal_c_ff_per_um\t%.6f" [expr {[est::wire_signal_capacitance $corner] * 1e9}]]
  puts $out [format "value\tsignal_r_ohm_per_um\t%.6f" [expr {[est::wire_signal_resistance $corner] * 1e-6}]]
  puts $out [format "value\tclock_c_ff_per_um\t%.6f" [expr {[est::wire_clk_capacitance $corner] * 1e9}]]
  puts $out [format "value\tclock_r_ohm_per_um\t%.6f" [expr {[est::wire_clk_resistance $corner] * 1e-6}]]

  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts $out "value\tguided_nets\t$guided"
  close $out

  estimate_parasitics -placement -spef_file [file join $rc_dir placement.spef]
  file delete [file join $rc_dir global_route.spef]
  if {$guided > 0} {
    estimate_parasitics -global_routing -spef_file [file join $rc_dir global_route.spef]
  } else {
    puts "$stage carries no global route guides, so no global route estimate"
  }
  puts "RC CORRELATION DONE: estimates written, $guided nets with guides"
  exit 0
}

# ==================================================================
# Timing on each source
# ==================================================================
set endpoint_count  20
set path_net_count  4
set clock_net_count 2
set split_count     5
set time_scale_ps   [expr {[sta::unit_scale time] / 1e-12}]
set layer_nets      [file join $rc_dir layer_nets.txt]
if {![file isfile $layer_nets]} {
  fail "$layer_nets is missing"
}

# ------------------------------------------------------------------
# Endpoints and nets, chosen on the extracted SPEF
# ------------------------------------------------------------------

read_spef $spef_file

set path_ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1]
set path_ends [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $path_ends]
set endpoints {}
foreach path_end [lrange $path_ends 0 [expr {$endpoint_count - 1}]] {
  lappend endpoints [get_property $path_end endpoint]
}

# The widest nets of the worst path
set path_nets {}
foreach point [get_property [lindex $path_ends 0] points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    set net [get_nets -of_objects $pin]
    lappend path_nets [list $net [get_property $net wire_capacitance]]
  }
}
set nets {}
foreach entry [lrange [lsort -real -decreasing -index 1 $path_nets] 0 [expr {$path_net_count - 1}]] {
  lappend nets [lindex $entry 0] path
}

# Its capture clock, from the clock pin up to the root through buffers
# and clock gates
set clock_nets {}
set pin [get_property [lindex $path_ends 0] endpoint_clock_pin]
while {1} {
  set net [get_nets -of_objects $pin]
  lappend clock_nets [list $net [get_property $net wire_capacitance]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    break
  }
  set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] \
             -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
  if {[llength $pin] != 1} {
    break
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_nets] 0 [expr {$clock_net_count - 1}]] {
  lappend nets [lindex $entry 0] capture
}

# One long net on each layer, M2 up
set layer_file [open $layer_nets]
foreach {layer name} [read $layer_file] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    fail "layer net $name is not in the design"
  }
  lappend nets $net $layer
}
close $layer_file

# ------------------------------------------------------------------
# Figures of one source
# ------------------------------------------------------------------

# Wire delay to the farthest load, as the difference of the latest
# arrivals at the driver and the load; it carries the net derate
proc wire_delay {net} {
  global time_scale_ps
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    return none
  }
  set worst none
  foreach load $loads {
    foreach edge {rise fall} {
      set from [get_property $drivers arrival_max_$edge]
      set to [get_property $load arrival_max_$edge]
      if {![string is double -strict $from] || ![string is double -strict $to] || abs($to) > 1e6} {
        continue
      }
      set delay [expr {($to - $from) * $time_scale_ps}]
      if {$worst eq "none" || $delay > $worst} {
        set worst $delay
      }
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
}

# Launch and capture clock latency, reconvergence credit and data
# arrival of the worst path to a pin, read off the path report
proc path_parts {pin} {
  with_output_to_variable text {report_checks -path_delay max -to $pin -digits 2}
  set latencies [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  if {[llength $latencies] != 4
      || ![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    fail "no clock latencies or arrival in the path report to [get_full_name $pin]"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    set credit 0.0
  }
  return [list [lindex $latencies 1] [lindex $latencies 3] $credit $arrival]
}

set out [open [file join $rc_dir timing.tsv] w]

proc record {source} {
  global out endpoints nets split_count
  puts $out "source\t$source"
  puts $out [format "value\twns_%s\t%.2f" $source [sta::worst_slack -max]]
  puts $out [format "value\ttns_%s\t%.2f" $source [sta::total_negative_slack -max]]
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts $out "value\tworst_$source\t[get_full_name [get_property $worst endpoint]]"
  foreach endpoint $endpoints {
    puts $out [format "endpoint\t%s\t%s\t%.2f" [get_full_name $endpoint] $source [get_property $endpoint slack_max]]
  }
  foreach endpoint [lrange $endpoints 0 [expr {$split_count - 1}]] {
    puts $out [join [concat path [get_full_name $endpoint] $source [path_parts $endpoint]] "\t"]
  }
  foreach {net role} $nets {
    puts $out [format "net\t%s\t%s\t%s\t%.4f\t%s" [get_full_name $net] $role $source \
                 [get_property $net wire_capacitance] [wire_delay $net]]
  }
}

# ------------------------------------------------------------------
# Each source in turn
# ------------------------------------------------------------------

record extracted
report_parasitic_annotation

# An estimate replaces the parasitics of every net, the SPEF's included
estimate_parasitics -placement
record placement
report_parasitic_annotation

set guided [file exists [file join $rc_dir global_route.spef]]
if {$guided} {
  estimate_parasitics -global_routing
  record global_route
  report_parasitic_annotation
}

# Values fitted from the extraction, each on the platform's values
set candidates [lsort [glob -nocomplain [file join $rc_dir candidate_*.tcl]]]
foreach file $candidates {
  set name [string range [file rootname [file tail $file]] 10 end]
  platform_values
  source $file
  if {[string match placement* $name]} {
    estimate_parasitics -placement
  } elseif {$guided} {
    estimate_parasitics -global_routing
  } else {
    continue
  }
  record $name
}
platform_values

puts $out done
close $out
puts "RC CORRELATION DONE: [llength $endpoints] endpoints, [expr {[llength $nets] / 2}] nets,\
      [llength $candidates] candidate value sets"
