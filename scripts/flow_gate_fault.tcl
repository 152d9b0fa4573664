# ------------------------------------------------------------------
# flow_gate_fault.tcl
# Faulty copy of a stage database for the CI gate
# ------------------------------------------------------------------

# One macro is moved onto its neighbour and one cell loses its ground
# connection; the gate must fail on both.
read_db $::env(GATE_SOURCE)
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 1] getLocation]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] onto [[lindex $macros 1] getName]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set ground [$inst findITerm VSS]
  if {$ground ne "NULL" && [$ground getNet] ne "NULL"} {
    $ground disconnect
    puts "disconnected [$inst getName]/VSS"
    break
  }
}

write_db $::env(GATE_TARGET)
