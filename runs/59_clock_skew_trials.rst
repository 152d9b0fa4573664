==============================================================
Runs 59 to 64: clock skew trials on the routed and built tree
==============================================================

The clock report of run 45 (and of run 56, which repeats it) gives a
skew of 76.4 ps at the slow corner against the specification's 50 ps,
while the tree builder reports 34.9 ps for the same tree. The record of
the parasitic correlation (``runs/45_parasitic_correlation.rst``) found
the extracted clock wire near three times as resistive per routed um as
the estimate that the tree was built on, so the skew was taken to come
from routing. Runs 59 and 60 test that on run 56's routed database, and
runs 61 and 62 test the builder's skew limit. Run 63 places the far
macro clock gates beside their macros' clock pins, and run 64 also
sizes up the clock gates that drive slow edges. Each run started from a
copy of run 56's database, in a clone of commit f9bbeed with one change,
and only the stages after the change ran again.

1. Changes
==========

The four trials are listed below.

===  ===================================================================
Run  Change
===  ===================================================================
59   ECO stage: ``repair_clock_tree -max_skew 30 -max_slew 45`` on the
     routed design, rerouted and extracted, before the repair rounds
60   Every clock net held to the clock layers M4 to M7 by
     ``set_net_routing`` from the global route on. The layer range of
     ``set_routing_layers -clock`` leaves out the nets that reach
     register and macro clock pins, and 34.6% of the routed clock wire
     of run 56 lay on M2 and M3
61   Clock tree stage: ``-max_skew 95``, the limit that the builder's
     message CTS-0911 names as leaving room, in place of 30 ps
62   Clock tree stage: ``-max_skew 60``, then every later stage
63   Clock tree stage: each macro clock gate farther than 45 um from
     its macro's clock pin leaves its fence and is placed beside the
     pin on the macro's edge before the tree is built (8 gates: the
     four tag gates and the low data gates of ways 0 and 1 and the high
     ones of ways 2 and 3), then every later stage
64   Run 63, and after the move of far gates each clock gate whose
     loads see more than the 45 ps slew aim on estimated wires at the
     clock tree stage takes the next size up (ICGx1 to ICGx2, ICGx3,
     ICGx4, ICGx5 and ICGx8DC), up to six passes: 26 size steps
===  ===================================================================

Run 60 moved the clock wire as intended. Its routed clock nets hold
0.8% of their length on M2 and M3, against 34.6% in run 56, by a count
of the DEF wire segments of the 2,980 clock nets.

2. Figures
==========

The table gives the project's clock report at the slow corner on the
clock tree stage's placement (estimated wires), and at every corner on
the final database with the extracted SPEF of the ECO stage. Setup is
the slow corner's and hold the fast corner's.

.. list-table:: Clock trials against run 56
   :header-rows: 1
   :widths: 26 11 11 11 9 11 11 11

   * - Figure
     - Run 56
     - Run 59
     - Run 60
     - Run 61
     - Run 62
     - Run 63
     - Run 64
   * - Builder's skew (CTS-0901), ps
     - 34.9
     - 34.9
     - 34.9
     - 64.6
     - 46.6
     - 23.4
     - 23.4
   * - Register spread by the timer (CTS-0928), ps
     - 111.7
     - 111.7
     - 111.7
     - 127.2
     - 115.9
     - 92.9
     - 92.9
   * - Clock tree stage, skew SS ps
     - 105.3
     - 105.3
     - 105.3
     - 115.9
     - 84.8
     - 66.9
     - 57.4
   * - Clock tree stage, insertion SS ps
     - 588.9
     - 588.9
     - 588.9
     - 526.1
     - 507.8
     - 523.8
     - 512.4
   * - Routed, setup / hold ps
     - -39.2 / -0.0
     - -39.2 / -0.0
     - -42.2 / -19.4
     - not run
     - -18.1 / +5.7
     - +27.7 / -8.0
     - -30.5 / +5.5
   * - ECO repair rounds
     - 4
     - 5
     - 3
     - not run
     - 3
     - 3
     - 3
   * - Final, setup / hold ps
     - +4.1 / +10.1
     - +6.0 / +10.2
     - +3.6 / +9.6
     - not run
     - +3.7 / +10.4
     - +27.6 / +10.1
     - +1.0 / +10.1
   * - Final skew SS ps
     - 76.4
     - 76.9
     - 77.0
     - not run
     - 119.9
     - 78.0
     - 87.4
   * - Final skew TT ps
     - 64.0
     - 64.8
     - 66.8
     - not run
     - 85.1
     - 56.0
     - 60.3
   * - Final skew FF ps
     - 64.3
     - 63.9
     - 65.5
     - not run
     - 70.4
     - 45.6
     - 46.6
   * - Final clock pins over 60 ps, TT
     - 8
     - 8
     - 8
     - not run
     - 35
     - 6
     - 0
   * - Worst clock pin slew, TT ps
     - 82.4
     - 82.1
     - 81.0
     - not run
     - 78.1
     - 82.8
     - 45.1
   * - Final instances
     - 100,681
     - 100,580
     - 100,850
     - not run
     - 100,486
     - 100,199
     - 99,522

Run 59's clock repair changed 118 clock cells in its first round and
nothing in its second, and the router's own figure moved from 96.9 to
96.6 ps:

.. code-block:: text

   [INFO CTS-0903] Routed: skew of clk 96.9 ps, slew 75.6 ps, setup slack -39.2 ps, ...
   [INFO CTS-0904] Round 1 kept: skew of clk 96.6 ps, slew 75.6 ps, setup slack -41.0 ps, ...
   [WARNING CTS-0929] The skew of clk is 96.6 ps (96.9 before), over -max_skew.

A probe of the same command with ``-no_timing`` on run 56's clock tree
stage, judged by skew on estimated wires, undid its one round (120.4 to
115.4 ps by the timer, with setup falling from +11.3 to -8.0 ps).

3. Diagnosis
============

The skew is already in the tree as built. The project's clock report
finds 105.3 ps at the slow corner on the clock tree stage's own
placement, and the builder's own timer message says the same
(``CTS-0928 ... the registers of clk lie 111.7 ps apart``), while the
builder balances to 34.9 ps in its own model. Routing then takes the
figure down to 76.4 ps rather than up, and moving the clock wire to the
upper layers (run 60) changes it by 0.6 ps. The correlation record's
cause therefore does not hold for the skew. It does hold for setup at
the tag macros, which is a matter of wire delay on one branch.

The latest pins of run 56 are the four tag macros (515.0 to 527.8 ps at
the slow corner), whose gates stand in the row cache's fence 52 to 76 um
south of their clock pins. Without them the latest register branch is
the row cache unit gate's, whose own sinks spread from 465.2 to 506.1 ps.
A looser limit on the builder (runs 61 and 62) shortens the insertion
delay by up to 81 ps at the tree stage, but the routed skew of run 62
rose to 119.9 ps, with 35 pins over 60 ps, the worst at stream 7's
request gap flops. Run 62 reached detailed routing with less to repair
(-18.1 and +5.7 ps), but that alone does not make up for its tree.

Run 63 moves only the macro gates that stand far from their pins,
where runs 51 and 52 moved all 34. It removes the tag macros from the
late end and the cause of the setup miss before the ECO stage: the
routed design meets setup by +27.7 ps (-39.2 ps in run 56), and the skew
at the typical and fast corners falls to 56.0 and 45.6 ps. The slow
corner's skew stays at 78.0 ps, with two new ends. The latest sinks
are the row cache's ``slot_data[0]`` flops at 513.9 ps, behind the
register-level gate ``clockgate$_283`` (ICGx2) on the block gate's
branch, whose own subtree adds two buffer levels of about 70 ps each
over long wires:

.. code-block:: text

     1   11.8   67.2   40.4 1303.8 ^ clockgate$_283/GCLK (ICGx2_ASAP7_75t_SL)
     4   36.3   62.2   71.5 1375.3 ^ clkbuf_0__020316_/Y (BUFx12_ASAP7_75t_R)
     4    1.9   16.2   69.9 1445.1 ^ clkbuf_leaf_2__020316_/Y (BUFx12_ASAP7_75t_R)
                16.2    0.0 1445.2 ^ u_rowcache.slot_data[0][32]$_DFFE_PP_/CLK

The earliest are the issue unit's read address flops at 436.0 ps. The
six pins over 60 ps at the typical corner (82.8 ps) are stream 4's
request gap flops behind an ICGx1 that the move of far gates after the
tree took towards its leaf, as in run 51. Hold before the ECO stage fell
to -8.0 ps, which the ECO stage repairs (+10.1 ps).

Run 64 meets the clock pin slew target at every pin: 45.1 ps at the
typical corner at most, against 82.4 ps in run 56, and it meets hold
before the ECO stage (+5.5 ps). Its larger gates bring their branches
earlier, though, and the skew at the slow corner rose to 87.4 ps,
between the issue unit's tag flops at 417.3 ps and the row cache's
eviction data flops at 504.8 ps, the latter again behind a
register-level gate with a subtree of its own. Setup before the ECO
stage fell back to -30.5 ps and the final design meets it by +1.0 ps
in the flow's timing. The west strip's logic region stays at 66.3%
(66.4% in run 56) by the floorplan check on run 64's final DEF.

None of these runs is on the main line, and none meets the skew
target at the slow corner. The cause of the tree's spread lies between
the builder's model and the timer: the gates that drive a subtree of
their own come out late and those that drive their flops directly come
out early, which the builder's options tried so far do not close. Run
64 closes the clock pin slew and the hold before the ECO stage at the
cost of 11 ps of skew at the slow corner, and run 63 closes the setup
before the ECO stage. A next tree should keep run 63's gate placement
and run 64's gate sizes and balance the gated subtrees by the timer.

.. image:: 64_final.png
   :width: 480

4. Not checked
==============

Only the layout stages and the project's clock report ran on these
databases. The sign-off command, the power runs, scan, reset and views
checks did not run on them, and their instance counts were not split by
origin. Run 61 stopped after the clock tree stage, since its tree was
worse there. The floorplan check also ran on run 64. The picture is
run 64's final layout.

5. Changes of runs 63 and 64
============================

The changes of runs 63 and 64 are not in the flow. Run 63 adds the
block below to the clock tree stage ahead of ``set_wire_rc -clock``, with
``cts_macro_gate_reach`` set to 45 in the settings.

.. code-block:: tcl

   # ==================================================================
   # Macro clock gates far from their macro
   # ==================================================================
   # The tag macros' gates stood in the row cache's fence 52 to 76 um
   # from the macros' clock pins. The leaf that drove them sat by the
   # macros, so the clock ran south to the gates and back, and those eight
   # pins saw up to 82 ps of slew at the typical corner and the latest
   # arrival of the tree. A macro gate farther than the reach from its
   # macro's clock pin leaves its fence and goes beside that pin, on the
   # macro's edge, before the tree is built.
   set block [ord::get_db_block]
   set dbu [$block getDefUnits]
   set macro_gates_moved 0
   foreach macro [$block getInsts] {
     if {![[$macro getMaster] isBlock]} {
       continue
     }
     foreach iterm [$macro getITerms] {
       if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]]} {
         continue
       }
       set net [$iterm getNet]
       if {$net eq "NULL"} {
         continue
       }
       set gate ""
       foreach other [$net getITerms] {
         if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
           set gate [$other getInst]
         }
       }
       if {$gate eq ""} {
         continue
       }
       set pin [$iterm getBBox]
       set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
       set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
       lassign [$gate getLocation] gate_x gate_y
       if {abs($gate_x - $pin_x) + abs($gate_y - $pin_y) <= $cts_macro_gate_reach * $dbu} {
         continue
       }
       # The side of the macro that holds the pin
       set box [$macro getBBox]
       set width [[$gate getMaster] getWidth]
       set height [[$gate getMaster] getHeight]
       set sides [list \
         [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 2 * $height}]] \
         [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $height}]] \
         [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 2 * $width}] $pin_y] \
         [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $width}] $pin_y]]
       lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
       set group [$gate getGroup]
       if {$group ne "NULL"} {
         $group removeInst $gate
       }
       $gate setLocation $x $y
       incr macro_gates_moved
     }
   }
   puts "cts: $macro_gates_moved macro clock gates moved beside their macro's clock pin"
   detailed_placement

Run 64 adds the block below after the move of far gates.

.. code-block:: tcl

   # ==================================================================
   # Clock gates that drive slow edges
   # ==================================================================
   # The tree builder buffers no net behind a gate that drives registers
   # directly, so a register-level gate with far flops gave them up to
   # 83 ps of slew at the typical corner. Such a gate takes the next size
   # up until its loads meet the slew aim or it reaches the largest size.
   set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
   set gates_sized 0
   for {set pass 1} {$pass <= [llength $gate_sizes]} {incr pass} {
     estimate_parasitics -placement
     set sized 0
     foreach gate [get_cells -filter "ref_name =~ ICG*"] {
       set master [get_property $gate ref_name]
       regexp {^(ICG[^_]+)_(.*)$} $master -> size flavor
       set step [lsearch -exact $gate_sizes $size]
       if {$step < 0 || $step == [llength $gate_sizes] - 1} {
         continue
       }
       set output [get_pins -of_objects $gate -filter "direction == output"]
       set worst 0.0
       foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
         set slew [get_property $load slew_max]
         if {[string is double -strict $slew] && $slew > $worst} {
           set worst $slew
         }
       }
       if {$worst > $cts_max_slew} {
         replace_cell $gate [lindex $gate_sizes [expr {$step + 1}]]_$flavor
         incr sized
       }
     }
     incr gates_sized $sized
     if {$sized == 0} {
       break
     }
   }
   puts "cts: $gates_sized clock gate size steps for slew"
   detailed_placement
