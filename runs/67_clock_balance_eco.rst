======================================================================
Runs 67 to 71: clock balance on the extracted wires of the routed tree
======================================================================

The clock trials of runs 59 to 64 showed that the skew of run 56 is in
the tree as built, and that the tree builder's own model does not see
it. These runs measure every clock sink on the extracted wires of the
routed design instead and balance the tree there, in the ECO stage,
before its repair rounds. Each started from a copy of run 56's database
(runs 70 and 71 from its placement), in a clone of commit 88bd36d with
the change below, and only the stages after the change ran again.

1. Cause
========

The arrival of every register and macro clock pin of run 56 was listed
at each corner from its extracted SPEF, with the derates off as in the
project's clock report. At the slow corner 99% of the 18,209 sinks lie
between 462.9 and 503.9 ps. The spread of 76.4 ps comes from two
small groups at the ends.

.. list-table:: Ends of the clock arrivals of run 56, slow corner
   :header-rows: 1
   :widths: 16 42 42

   * - End
     - Sinks
     - Cause
   * - Early
     - 31 flops of stream 6 at 450.8 to 460.0 ps
     - Register-level gates (``clockgate$_209`` and ``_210``, ICGx5)
       and six leaf buffers of the stream's unit branch that drive
       their flops directly, one buffer level short of the rest
   * - Late
     - The four tag macros at 514.4 to 527.2 ps, and log staging macro
       0 at 512.7 ps
     - The tag gates stand 52 to 76 um from their macros' clock pins.
       The staging gate stands 34 um from the leaf buffers beside its
       macro, and drives them at 60 ps of slew

At the typical and fast corners the same macros are the late end, and
the flops alone spread over 45.2 and 42.9 ps.

2. Changes
==========

The change of each run is listed below. Runs 68 to 70 run the balance
in the first two rounds of the ECO stage, on the extraction of the last
route, and take up the wires of every clock net that it touches.

===  ===================================================================
Run  Change
===  ===================================================================
67   ECO stage: the window is measured below the latest sink after the
     macro edits, which time the moved gates on estimates. The latest
     sink then read 680 ps, and 2,076 leaf nets took a buffer. The
     stage stopped in legalization (DPL-0033, four moved gates off the
     site grid)
68   ECO stage: the latest flop is measured before any edit. Each leaf
     net whose sinks all come before the window of 47 ps (45 ps with
     the 5% derate taken off) below it, and that has room for a buffer's
     delay, takes a BUFx12 beside its driver. A late macro pin whose
     gate stands over 45 um away gets the gate beside the pin, and a
     late macro pin behind a leaf buffer under a clock gate loses the
     buffer
69   Run 68, but a late macro pin behind a leaf buffer keeps it, and
     its clock gate moves beside the buffer
70   Run 69 on run 63's clock tree, which placed the far macro gates at
     their pins before the tree was built
71   Run 69, with each macro gate farther than 45 um from its macro's
     clock pin moved beside the pin once the tree is built, so that the
     repairs of the later stages see the earlier macro clocks
===  ===================================================================

3. Figures
==========

The table gives the project's clock report on the final database with
the extracted SPEF of the ECO stage, and the flow's own figures of the
ECO stage. Setup is the slow corner's and hold the fast corner's.

.. list-table:: Clock balance against run 56
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Run 56
     - Run 68
     - Run 69
     - Run 70
     - Run 71
   * - Skew SS / TT / FF, ps
     - 76.4 / 64.0 / 64.3
     - 155.2 / 108.8 / 80.9
     - 44.7 / 38.9 / 43.6
     - 63.8 / 47.7 / 39.5
     - 45.5 / 43.4 / 47.6
   * - Insertion delay SS, ps
     - 527.2
     - 613.6
     - 506.0
     - 518.7
     - 512.7
   * - Worst clock pin slew TT, ps
     - 82.4
     - 112.5
     - 52.1
     - 83.6
     - 47.8
   * - Clock pins over 60 ps at TT
     - 8
     - 2
     - 0
     - 6
     - 0
   * - Leaf nets delayed
     - none
     - 6
     - 10
     - 1,975
     - 28
   * - Gates moved in the ECO stage
     - none
     - 4
     - 5
     - none
     - 1
   * - Routed setup / hold before the ECO stage, ps
     - -39.2 / -0.0
     - -39.2 / -0.0
     - -39.2 / -0.0
     - +27.7 / -8.0
     - -90.5 / -8.2
   * - ECO rounds, nets rerouted
     - 4, 6,316
     - 4, 6,388
     - 4, 6,248
     - 5, 13,301
     - 6, 6,972
   * - Final setup / hold, ps
     - +4.1 / +10.1
     - +1.7 / +10.0
     - +0.7 / +10.2
     - +3.0 / +10.2
     - -0.6 / +10.1
   * - Final instances
     - 100,681
     - 100,839
     - 100,785
     - 105,028
     - 103,250

Run 69 meets the specification's clock targets at every corner by the
clock report: skew 44.7, 38.9 and 43.6 ps against 50 ps, insertion
delay 506.0 ps against 550 ps, and every clock pin at 52.1 ps or less
at the typical corner against 60 ps. Its report reads:

.. code-block:: text

   registers   18175 pins  min    461.3  mean    478.8  max    506.0 ps
   macros         34 pins  min    475.2  mean    487.2  max    505.3 ps
   FIGURE clock_skew_slow_ps 44.7
   FIGURE clock_insertion_slow_ps 506.0
   FIGURE clock_skew_fast_ps 43.6
   FIGURE clock_skew_typical_ps 38.9
   FIGURE clock_slew_typical_ps 52.1
   worst slew at u_rowcache.g_way[3].u_tag.u_gate.u_icg/CLK

4. Diagnosis
============

Run 68 showed that a clock gate cannot drive a macro's clock pin over
the wire that its leaf buffer had spanned: log staging macro 0's read
clock came 3.6 ps later without its buffer, at 112.5 ps of slew, and
its write clock, whose buffer stayed on a gate now loaded by the long
wire, came 101 ps later. Moving the gate to the buffer (run 69) instead
takes the 34 um of wire off the gate's output, where it cost the most,
and puts it on the unit leaf's output, which drives it sharply.

In run 69 the first round delays six leaf nets of stream 6, its
register-level gate's and five leaf buffers', and the second round four
more of the same stream, which the new extraction still showed early.
The stream's earliest flop moves from 450.8 to 468.2 ps. With their
gates beside their pins the tag macros arrive at 493.1 to 505.3 ps, and
log staging macro 0 at 489.6 ps. The ECO stage then repairs the setup
that the earlier tag clocks cost (-136.5 ps at the start of the second
round, at the tag macros' enable and address inputs) in the same number
of rounds as run 56 and with fewer rerouted nets. The balance buffers add
10 cells, and the instance count moves by 104, most of it in the hold
buffers that each ECO run places afresh.

Run 70 starts from a tree whose flops spread far wider (run 63's latest
flop at 513.9 ps, behind a register-level gate with two buffer levels of
its own). The window then leaves most leaf nets early, 1,975 of them
took a buffer, and the repair needed five rounds and 4,347 more cells,
while the skew stayed at 63.8 ps and stream 4's request gap flops at
83.6 ps of slew. A balance by added delay works where the spread lies
in a few leaf nets, which is the case on run 56's tree.

Run 71 moves the four tag gates beside their macros at the clock tree
stage, so that placement repair and routing see their earlier clocks.
The routed design then misses setup by 90.5 ps before the ECO stage, at
the row-data macros' address inputs (``u_rowcache.g_way[3].u_data_high``),
against 39.2 ps in run 56, and the ECO stage ends its six rounds 0.6 ps
short. Its skew meets the target at every corner, but it is not a
candidate.

The floorplan check on run 69's final DEF gives the west strip's logic
region 66.4%, as run 56, and its north part 65.1% against 64.9% in run
56, 6 um2 over the limit. The difference is in the hold and slew
buffers that the ECO stage places anew: 56 more cells in that part of
the strip, one of them a balance buffer.

.. image:: 69_final.png
   :width: 480

5. Not checked
==============

Only the layout stages and the project's clock report ran on runs 68,
70 and 71. On run 69 the project's own checks ran too, and all but the
floorplan check passed, as the table below gives.

.. list-table:: Own checks on run 69
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 56
     - Run 69
   * - Flops behind clock gates
     - 99.73%
     - 99.73%
   * - SLVT share of instances
     - 10.69%
     - 10.63%
   * - SRAM enables without an access, scan shift, four-state reset
     - 0, 32 chains, pass
     - 0, 32 chains, pass
   * - Power full, partial, idle (mW)
     - 101.47, 55.06, 34.65
     - 101.50, 55.05, 34.65
   * - Standard-cell power idle, partial (share of full)
     - 1.73%, 38.95%
     - 1.73%, 38.89%

The commit that puts the balance into the flow rebuilt run 69 from run
56's routed database with the code as committed, and its final DEF
equals run 69's (MD5 ecafacf9e98e89ece4541131eb059325). The sign-off
command and the views did not run on any of these databases, and the
instance counts were not split by origin. The west strip's
north part at 65.1% is a new miss of run 69. The picture is run 69's
final layout.
