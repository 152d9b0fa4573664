# ------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of zaurak_tpf at the SS corner
# ------------------------------------------------------------------
#
# gatesyn tools/synth.tcl OUT_DIR [TOP [FILE ..]]
# Without files, rtl/tpf_pkg.sv and then every other rtl/*.sv is read.
# SYNTH_THREADS sets the thread count (4 if unset).

set root     [file normalize [file join [file dirname [info script]] ..]]
set out_dir  [file normalize [lindex $argv 0]]
set top      [expr {[llength $argv] > 1 ? [lindex $argv 1] : "zaurak_tpf"}]
set sources  [lrange $argv 2 end]
if {$out_dir eq ""} {
  error "synth.tcl: no output folder given"
}
if {![llength $sources]} {
  set package [file join $root rtl tpf_pkg.sv]
  set sources [list $package]
  foreach file [lsort [glob -directory [file join $root rtl] *.sv]] {
    if {$file ne $package} {
      lappend sources $file
    }
  }
}
file mkdir $out_dir

if {[info exists env(SYNTH_THREADS)]} {
  set_thread_count $env(SYNTH_THREADS)
} else {
  set_thread_count 4
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

if {[info exists env(FLOW_HOME)]} {
  set platform [file join $env(FLOW_HOME) platforms asap7]
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set lib_dir [file join $platform lib NLDM]

# RVT first: it gives the time unit and the reference Vt
foreach vt {RVT LVT SLVT} {
  read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Macros last. Typical views only; the Liberty pins are the real ones.
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46 fakeregfile_64x64}
foreach macro $macros {
  read_liberty [file join $lib_dir $macro.lib]
}

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [file join $platform lef $macro.lef]
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set clock_gate ICGx2_ASAP7_75t_R

# Platform bars, flops and latches without an SDFH twin, and scan
# flops, which the scan swap puts in after the floorplan
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
foreach cell [get_lib_cells */ICG*] {
  if {[get_name $cell] ne $clock_gate} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------
# Registers and clock gates
# ------------------------------------------------------------------

# Registers keep their RTL names and polarity, and equal or constant
# ones stay, because the RTL check pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Inferred gates sit below the RTL's own block, unit and macro gates
set_clock_gating -cells $clock_gate

if {$top eq "zaurak_tpf"} {
  set_reset_inputs {rst_n presetn}
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_rtl -top $top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff [file join $root constraints zaurak_tpf.func.sdc]

# The port budgets count from the mean clock arrival at the registers,
# and the tree is built balanced. By default the whole tree's depth
# (167 ps here) is charged to every port path, so the tree is taken
# as balanced at zero instead. Enables of clock gates then see their
# gate's clock no earlier than the registers, about one buffer early.
set_layout_estimate -figures {latency 0}

file delete -force [file join $out_dir stages] [file join $out_dir hints]
synthesize -stages [file join $out_dir stages]

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_netlist [file join $out_dir $top.v]
write_hints [file join $out_dir hints]
write_register_record [file join $out_dir registers.tsv]

report_results                   > [file join $out_dir results.rpt]
report_cell_usage                > [file join $out_dir cells.rpt]
report_estimate -path_count 4    > [file join $out_dir estimate.rpt]
report_checks -path_count 20     > [file join $out_dir paths.rpt]
report_self_check                > [file join $out_dir self_check.rpt]

# Vt split and flop count by library cell name
array set count {R 0 L 0 SL 0 other 0}
set flops 0
set cells 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
set summary [open [file join $out_dir summary.txt] w]
puts $summary [format "%-8s %8d" cells $cells]
puts $summary [format "%-8s %8d" flops $flops]
foreach vt {R L SL other} {
  puts $summary [format "%-8s %8d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max(1, $cells)}]]
}
puts $summary [format "%-8s %8.4f" wns [worst_slack -max]]
close $summary
