# ------------------------------------------------------------------
# scan_swap.tcl
# Scan flop swap after the floorplan
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# ------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------

# Every plain flop must have a scan twin of the same drive. Any other
# sequential cell would leave a hole in the chains, so it stops here.
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend plain_flops $inst
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no SDFH twin"
  }
}
if {![llength $plain_flops]} {
  error "scan_swap: no DFFHQN flops found"
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it:
# each flop is rebuilt under its own name. SI takes the flop's own D
# until the chains are stitched after global placement.
foreach inst $plain_flops {
  set name     [$inst getName]
  set master   [[$inst getMaster] getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt
  set twin     [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${vt} in the LEF"
  }

  set clock    [[$inst findITerm CLK] getNet]
  set data     [[$inst findITerm D]   getNet]
  set output   [[$inst findITerm QN]  getNet]
  set status   [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]

  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm SI]  connect $data
  [$scan findITerm SE]  connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan setDoNotTouch 1
  }
}

# ------------------------------------------------------------------
# Clock gate test enables
# ------------------------------------------------------------------

# Synthesis ties SE of the gates that it infers low. Every gate must
# open in shift, so each SE goes to scan_en, and tie cells left with no
# load are removed.
set freed {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend freed $net
  }
  $test_enable connect $scan_enable
}

set tie_removed 0
foreach net [lsort -unique $freed] {
  if {[$net getBTermCount] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr tie_removed
  }
}

# Supplies of the new cells, by the flow's global connection rules
global_connect

puts "scan_swap: [llength $plain_flops] flops swapped to SDFH, $gates clock gates on scan_en, $tie_removed tie cells removed"
