=================================================
Run 28: setup and hold met before the ECO stage
=================================================

Run 28 rebuilt the block from synthesis of the frozen RTL with the flow of
commit ddfb30a: the clock tree of run 26, the hold cells freed for hold
repair alone, a second route call in each ECO round, and macros without a
layout written as empty cells in the GDS. It ran on four threads.

1. Stages
=========

The table gives the stages of run 28 against run 25, the rebuild of run 23.
Setup is the slow corner's and hold the fast corner's, as the flow reads
them; from detailed routing on they are timed on the extracted SPEF.

================  ===================  ===================  ===================
Stage             Run 25 setup / hold  Run 28 setup / hold  Run 28 other
================  ===================  ===================  ===================
Placed            -97.0 / -10.2        -97.0 / -10.2        89,802 instances
Clock tree        12.3 / 9.8           13.5 / 10.0          3,522 hold cells
Global route      -322.6 / -26.2       -70.3 / -5.3         1,104 edges
Detailed route    -298.0 / -16.6       27.1 / 4.8           0 markers
ECO               8.4 / 10.0           26.5 / 10.0          3 rounds, 0 markers
================  ===================  ===================  ===================

The worst setup ends of the routed design before the ECO stage are
``u_stream_gen[4].u_stream.line_readable`` (+27.1 ps), ``u_axi.ar_id_q[3]``
(+28.9 ps), ``u_axi.ar_long_q`` (+33.8 ps) and ``u_issue.read_bank_q``
(+34.2 ps), and the worst hold end is ``u_trigger.hold_addr[12]`` from
``u_trigger.t1_addr[12]`` (+4.8 ps). The ECO stage repaired 74 pins over
slew in three rounds and kept setup at +26.5 ps and hold at +10.0 ps.

The estimates of placement and global routing were not correlated with the
extracted SPEF layer by layer, and no nets were compared in this run.

2. Size
=======

The final database holds 100,629 instances against 112,511 in run 25.
Table 1 splits both by the step that made each instance
(``scripts/instance_count.py``).

.. table:: Table 1. Instances by origin

   ================================  ========  ========
   Origin                            Run 25    Run 28
   ================================  ========  ========
   Synthesized (18,236 scan flops)     66,374    66,501
   Hold cells and buffers              16,231     6,225
   Setup repair, rebuffering           11,352    10,331
   Setup repair, logic rebuilt          1,779     1,508
   Slew and load repair                 4,392     3,822
   Port buffers                         2,058     2,064
   Clock tree                           1,448     1,301
   Taps and row ends                    8,217     8,217
   Tie cells                              660       660
   Total                              112,511   100,629
   ================================  ========  ========

About 80,000 placed instances were planned. The synthesized cells with the
taps, ties and port buffers make 77,442. Of the 10,331 rebuffering cells,
9,569 are already in the placed database, put in by the timing-driven
placer on paths that then miss by up to 97 ps. The hold cells fell by
10,006 with the clock tree of run 26: 3,522 after the tree, 5,013 after
global routing and 6,225 at the end.

3. Congestion
=============

Global routing starts at 907 overflowing gcell edges and ends at 1,104
after its repair, against 1,537 and 2,107 in run 25. Every one of them
exceeds only the capacity that the layer adjustments leave, and none is
short of free tracks (GRT-9010: 1,276 edges over the adjusted capacity by
1,745 tracks, all with free tracks). Most lie on M2 (941 tracks) in the
strip between the south die edge and the row-data macros, and on M6 (536)
over ways 0 and 1 low, where the fill bus takes most of the layer. The
picture shows them over the placement.

.. image:: 28_congestion.png
   :width: 640

4. Regions
==========

On the final layout the fill column fills 41.3% of its free area (69.6% in
run 23), the west strip's north region 63.7% (69.9%) and the match cluster
64.4% (67.4%), since the hold cells on the input ports fell. The fenced
logic region of the west strip fills 65.5% against the 65% cap; the
register block is still fenced there.

5. Final layout
===============

.. image:: 28_final.png
   :width: 640

6. Clock slew at the gate pins
==============================

The clock report of run 28's final layout finds 56 clock pins over 60 ps at
the typical corner, the worst 104.8 ps at the clock pin of the tag macro
gate of way 3, and a skew of 61.8 ps (63.8 ps at SS) against 50 ps. All 56
pins hang on 13 leaf buffers whose wires reach clock gate pins up to 46 um
apart: one BUFx12 at (83.6, 142.6) um drives the four tag macro gates at
y 99 um, x 69 to 115 um. The tree builder's slew aim holds at the register
pins, not at the gates' clock pins. Three trials, none kept:

=========================================  ===================================================
Trial                                      Result
=========================================  ===================================================
Long clock wires buffered after the tree   521 buffers on 205 nets; register pins over 45 ps
(30 um)                                    (slow, estimated) rose from 38 to 182
A buffer at the centroid of each gate       78 buffers; gate pins over 45 ps fell only from 417
group over 40 ps                           to 386, register skew rose from 81 to 204 ps
Non-default rule on every tree level       routed: 26 pins over 60 ps at TT, skew 68.9 ps (TT)
(run 30, to detailed routing)              and 86.2 ps (SS), setup -8.5 ps, 3,143 edges
=========================================  ===================================================

The first two were judged on the tree stage's estimates, the third on the
SPEF of its detailed route.
