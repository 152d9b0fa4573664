# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location, and the scan_en tree
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count       32
set clk_chain_count   31
set scan_en_fanout    24
set leaf_buffer       BUFx4f_ASAP7_75t_R
set trunk_buffer      BUFx8_ASAP7_75t_R

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file build/zaurak_tpf/scan/scan_chains.txt
}

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

# Distance along a Hilbert curve of order 10 over the die. Flops close
# on the curve are close on the die, so each run of it is a compact
# region. The flow sources hooks inside a procedure, so the die goes
# into a global.
set die [$block getDieArea]
set ::scan_stitch_die [list [$die xMin] [$die yMin] [expr {max([$die dx], [$die dy]) + 1}]]
proc hilbert_index {x y} {
  lassign $::scan_stitch_die die_x0 die_y0 die_span
  set side 1024
  set cell_x [expr {int(double($x - $die_x0) * $side / $die_span)}]
  set cell_y [expr {int(double($y - $die_y0) * $side / $die_span)}]
  set index 0
  for {set scale [expr {$side / 2}]} {$scale > 0} {set scale [expr {$scale / 2}]} {
    set region_x [expr {($cell_x & $scale) > 0}]
    set region_y [expr {($cell_y & $scale) > 0}]
    incr index [expr {$scale * $scale * ((3 * $region_x) ^ $region_y)}]
    if {$region_y == 0} {
      if {$region_x == 1} {
        set cell_x [expr {$side - 1 - $cell_x}]
        set cell_y [expr {$side - 1 - $cell_y}]
      }
      set swap $cell_x
      set cell_x $cell_y
      set cell_y $swap
    }
  }
  return $index
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock pin, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst getFirstInput]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc net_of_output {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# ------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------

set domain_flops(clk)  {}
set domain_flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed; run after global placement"
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$source', not clk or pclk"
  }
  lassign [inst_centre $inst] x y
  lappend domain_flops($source) [list [hilbert_index $x $y] [$inst getName] $inst]
}

# ------------------------------------------------------------------
# Synchronizer first stages
# ------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, whose output
# would then leave by scan_out. First stages are the flops named meta
# in tpf_sync and tpf_rstsync, and any flop whose D comes straight from
# a flop of the other clock or from an asynchronous reset port.
proc first_stage {inst domain} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} $name]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n presetn}} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    set source [clock_source [[$driver getInst] findITerm CLK]]
    return [expr {$source ne $domain}]
  }
  return 0
}

# A flop may end a chain only if it has a synchronous reset (synthesis
# names those $_SDFF*), so that scan_out is known after a reset in the
# functional mode. It must not be a first stage, and its output must
# not already leave by a port.
proc may_end_chain {inst domain} {
  if {[first_stage $inst $domain]} {
    return 0
  }
  if {![string match {*$_SDFF*} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [$net getBTermCount] == 0}]
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

set clk_sorted [lsort -integer -index 0 [lsort -index 1 $domain_flops(clk)]]
set pclk_sorted [lsort -integer -index 0 [lsort -index 1 $domain_flops(pclk)]]
set clk_total [llength $clk_sorted]
if {$clk_total < $clk_chain_count || ![llength $pclk_sorted]} {
  error "scan_stitch: $clk_total clk flops and [llength $pclk_sorted] pclk flops cannot fill the chains"
}

# Chains 0 to 30 cut the clk flops into runs along the curve whose
# lengths differ by one at most; chain 31 holds every pclk flop.
set start 0
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $clk_total / $clk_chain_count}]
  set members($chain) [lmap entry [lrange $clk_sorted $start [expr {$end - 1}]] { lindex $entry 2 }]
  set domain($chain) clk
  set start $end
}
set members(31) [lmap entry $pclk_sorted { lindex $entry 2 }]
set domain(31) pclk

# A chain of data registers alone (queue entries, refill buffers) has
# no flop with a reset to end on. It takes one from the nearest chain of
# its domain that has two or more.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set enders($chain) {}
  foreach inst $members($chain) {
    if {[may_end_chain $inst $domain($chain)]} {
      lappend enders($chain) $inst
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[llength $enders($chain)]} {
    continue
  }
  set donor -1
  for {set step 1} {$step < $chain_count && $donor < 0} {incr step} {
    foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
      if {$other >= 0 && $other < $chain_count && $domain($other) eq $domain($chain)
          && [llength $enders($other)] > 1} {
        set donor $other
        break
      }
    }
  }
  if {$donor < 0} {
    error "scan_stitch: no flop with a reset can end chain $chain"
  }
  set moved [lindex $enders($donor) 0]
  set enders($donor) [lrange $enders($donor) 1 end]
  set members($donor) [lsearch -all -inline -not -exact $members($donor) $moved]
  lappend members($chain) $moved
  lappend enders($chain) $moved
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Start each chain at the end nearer its scan_in pin, if pins are placed
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set pins [$port getBPins]
  if {[llength $pins] && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [inst_centre [lindex $members($chain) 0]] head_x head_y
    lassign [inst_centre [lindex $members($chain) end]] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
      set members($chain) [lreverse $members($chain)]
    }
  }

  # Move the nearest flop that may end the chain to its end
  set last [expr {[llength $members($chain)] - 1}]
  set position $last
  while {$position >= 0 && ![may_end_chain [lindex $members($chain) $position] $domain($chain)]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_stitch: chain $chain has no flop that may end it"
  }
  if {$position != $last} {
    set tail [lindex $members($chain) $position]
    set members($chain) [concat [lreplace $members($chain) $position $position] [list $tail]]
  }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

set tie_removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members($chain) {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [net_of_output $inst]
  }

  # The RTL ties scan_out low; its tie cell goes once the port moves
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
      set driver [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr tie_removed
      }
    }
    if {[$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
}

# ------------------------------------------------------------------
# Chain order file
# ------------------------------------------------------------------

file mkdir [file dirname $chain_file]
set order [open $chain_file w]
puts $order "# chain clock length, then the flops from scan_in to scan_out"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $order "chain $chain $domain($chain) [llength $members($chain)]"
  foreach inst $members($chain) {
    puts $order [string map {\\ ""} [$inst getName]]
  }
}
close $order

# ------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------

# scan_en reaches every flop and clock gate. Its sinks are grouped
# along the curve, one buffer a group at the group's centre, level by
# level until the port drives few enough. The tree hangs on the net at
# the SE pins, below any buffer that the flow has put at the port.
set scan_enable [[[lindex $members(0) 0] findITerm SE] getNet]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [inst_centre [$iterm getInst]] x y
    lappend sinks [list [hilbert_index $x $y] $x $y $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set level 0
set buffers 0
while {[llength $sinks] > $scan_en_fanout} {
  set master [$db findMaster [expr {$level == 0 ? $leaf_buffer : $trunk_buffer}]]
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $scan_en_fanout} {
    set group [lrange $sinks $first [expr {$first + $scan_en_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name "scan_en_buffer_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_[llength $drivers]"]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 3]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [hilbert_index $x $y] $x $y [$buffer findITerm A]]
    incr buffers
  }
  set sinks $drivers
  incr level
}

# Supplies of the new cells, by the flow's global connection rules
global_connect

set lengths [lmap chain [lsort -integer [array names members]] { llength $members($chain) }]
puts "scan_stitch: $chain_count chains, lengths $lengths"
puts "scan_stitch: $tie_removed tie cells removed, $buffers scan_en buffers in $level levels"
puts "scan_stitch: chain order written to $chain_file"
