=============================================
Run 18: clean rebuild on the frozen outline
=============================================

Run 18 rebuilt ``zaurak_tpf`` with make from the netlist of 02:54
(68,363 cells), from cleared stage stamps at four threads, with the
project's scan stitch and the outline fixed at RTL freeze. The ECO
stage took three forms, because the first two left setup worse or
short, and make started again from that stage for each. The stamps
were then cleared once more and the whole flow ran again with the
last scripts, through ``make final`` and ``make views``. It repeated
the stage figures of the run before exactly, and its database is the
one described here.

1. Cause: extracted wires never reached the timer
=================================================

In this flow, ``extract_parasitics`` does not annotate the timer. Its
result reaches the timer only through ``write_spef`` and ``read_spef``.
Every stage that extracted and then reported or repaired (the route
stage, the ECO stage, the final stage and the corner sessions of runs
15 and 16) was timed on the wires that the timer held before, while the
views, which read the SPEF, gave the extracted figures. That, and not
the number of corners in a session, is the spread of up to 170 ps seen
in runs 15 and 16.

The table gives the routed database of run 16 read four ways (ps).

=========================================  ==========  =========  ==========  =========
Reading                                    Slow setup  Slow hold  Fast setup  Fast hold
=========================================  ==========  =========  ==========  =========
Extraction in session, slow corner alone   43.3        -49.4      not read    not read
Extraction in session, both corners        43.3        -53.0      266.4       -41.9
SPEF read back, slow corner alone          -31.8       -50.1      not read    not read
SPEF read back for each of both corners    -31.8       -50.1      190.2       -62.2
=========================================  ==========  =========  ==========  =========

Read back from the SPEF, one read for each corner, a session of two
corners gives what a session of one corner gives. Run 16's routed
design therefore missed setup by 31.8 ps before its ECO rather than
meeting it by 43.3 ps, and its ECO repaired against wires that were
not the routed ones. The 3.6 ps between the two in-session hold
readings was not explained.

2. Changes
==========

The route, ECO and final stages now extract, write a SPEF and read it
back for each corner (``read_extracted`` in the setup file), and every
stage's figures carry the setup and hold WNS of each corner.

The ECO stage repairs in rounds, each on the extracted wires of the
route before it: slew repair, setup repair at the slow corner on a miss
(pins and gates kept), then hold repair at the fast corner, which may
not take the slow corner's setup slack below the margin. It reroutes
only the nets on new, moved or resized cells, and stops after four
rounds or when both corners meet. Each round's new buffers are placed
and timed on global routes, which the router does not always follow
(a buffer of round 3 drove 56 fF with an 800 ps slew into
``u_rowcache.slot_data[1][171]``), so the next round repairs them on the
real wires.

The other changes are listed below.

* The outline is fixed in the settings at a core of 262.764 x 164.430
  um (die 267.084 x 168.750 um), which the floorplan of the frozen
  netlist gives at 62%.
* Detailed routing starts at up to 4,200 overflowing edges of the
  adjusted capacity (``route_overflow_limit``), with the reason in the
  settings. Run 18 had 439.
* Each macro slot is the macro's width plus the M4 spacing of wide
  metal (0.072 um), in whole sites. Tags 1 and 2 now stand 0.118 um
  apart (0.064 before). The row-data pairs (0.074 um) and the filters
  keep their slots. The floorplan check takes the slot widths from the
  same setting, and its channel tolerance of 0.1 um needed no change.
* The floorplan check holds the netlist of the floorplan stage (cells
  and macros, taps apart) to 62% of the core, and each region to 65% of
  its free area. Given the placed DEF as the floorplan DEF, it fails as
  it must.
* ``make power-sources`` writes ``signoff/zaurak_tpf.sources.toml``,
  comments first and then the ``[power]`` table. The feed points are
  those of run 16 (375 for VDD, 420 for VSS), since the outline did not
  change. ``flow/power_sources.toml``, which nothing read, is removed.
* The GDS merge gets the platform folder from make. The first
  ``make final`` of this run stopped there (``KeyError: 'PLATFORM_DIR'``).

.. code-block:: text

   PASS utilization: outline 61.90% (netlist 26745 um2 of 43206 um2 core at the floorplan)
   FAIL utilization: outline 64.29% (netlist 27777 um2 of 43206 um2 core at the floorplan), above 62.0%

3. ECO rounds
=============

The ECO stage in its first form (one round) ended at -296.2 ps setup
at the slow corner, and with three rounds at -95.6 ps. The table gives
the four-round stage of the final database, with the readings at the
start of each round (ps).

=======  ==========  =========  =============
Round    Slow setup  Fast hold  Nets rerouted
=======  ==========  =========  =============
1        -169.4      -4.3       9,003
2        -293.7      6.5        1,188
3        -108.4      8.9        262
4        -92.5       6.0        176
End      -30.7       8.7        10,629 in all
=======  ==========  =========  =============

4. Figures
==========

The table gives run 18 by stage. Setup is the slow corner's and hold
the fast corner's. Up to global routing the wires are estimated; from
detailed routing on they are extracted and read from the SPEF.

================  ========  ==========  =========  ===================
Stage             WNS (ps)  TNS (ps)    Hold (ps)  Other
================  ========  ==========  =========  ===================
Floorplan         31.2      0           -11.6      61.9% netlist
Placed            -96.2     -15,217.0   -12.4      64.8%
Clock tree        10.1      0           9.7        67.5%
Global route      -204.9    -20,677.6   -18.3      439 edges
Detailed route    -169.4    -12,474.7   -4.3       0 markers
ECO, 4 rounds     -30.7     -61.8       8.7        0 markers
================  ========  ==========  =========  ===================

The next table compares the final databases of runs 16 and 18, each
corner timed alone on the SPEF of the final stage.

===========================  ==========  ==========
Figure                       Run 16      Run 18
===========================  ==========  ==========
Slow setup WNS (ps)          -172.9      -30.7
Slow setup TNS (ps)          -2,176.7    -61.8
Slow hold WNS (ps)           -5.0        13.4
Fast setup WNS (ps)          115.3       215.9
Fast hold WNS (ps)           -49.2       8.7
Fast hold TNS (ps)           -268.4      0
Router markers               1           0
Overflowing edges            1,900       439
Instances                    110,129     109,618
Standard-cell area (um2)     15,328      15,375
Total utilization            69.4%       69.6%
Scan stitch                  scratch     project
===========================  ==========  ==========

Three endpoints miss setup at the slow corner:

.. code-block:: text

   u_rowcache.slot_data[0][239]$_DFFE_PP_/D   -30.73
   u_rowcache.slot_data[1][239]$_DFFE_PP_/D   -30.56
   u_fillpipe.stage2_data[152]$_DFF_P_/D       -0.46

The floorplan check on the final DEF gives the regions below.

.. code-block:: text

   PASS utilization: region fill_in     59.6% of   1032 um2 free
   PASS utilization: region west_logic  64.3% of   4957 um2 free
   FAIL utilization: region west_north  67.6% of   3061 um2 free, above 65.0%
   PASS utilization: region west_south  61.8% of   3868 um2 free
   PASS utilization: region row_field   39.8% of   6203 um2 free
   PASS utilization: region east_strip  26.6% of   1290 um2 free
   PASS utilization: region row_logic   37.7% of   1795 um2 free
   PASS utilization: region row_data    39.5% of   7657 um2 free
   PASS utilization: region tags        54.7% of   4840 um2 free
   FAIL utilization: region match       65.6% of   3715 um2 free, above 65.0%
   PASS utilization: region issue       62.3% of   3756 um2 free

The last make run took 16 minutes at four threads, 8.5 of them in the
ECO stage. The database, DEF, GDS and views are in ``build/zaurak_tpf``
(``7_final.odb``, ``7_final.def``, ``7_final.gds`` and ``views/``), and
``18_final.png`` is the picture.

5. Open and unchecked
=====================

* Setup misses by 30.7 ps at the slow corner (three endpoints, TNS
  -61.8 ps), on paths through buffers that the last round added.
* On the final SPEF, 23 pins at the slow corner and 11 at the fast one
  exceed the slew, capacitance or fanout limits, most of them on
  buffers of the last round (``load_slew53843/A`` 658 ps against 320).
* The regions west_north (67.6%) and match (65.6%) are over 65%.
* The number of rounds (four) rests on this one run. Each round adds
  some buffers that the router takes off the estimated wires, so the
  stage converges slowly and a round can make the worst path worse
  (round 2).
* The fast corner's setup WNS reads 220.4 ps in the two-corner session
  and 215.9 ps alone. This was not explained.
* Router markers come from the router's own count after the ECO round.
  No separate DRC, LVS, antenna, IR drop or sign-off command was run
  on this database, and the scan chains were not simulated.
* The timing figures of the stages are the flow's. The sign-off
  timing, with its 5% OCV, was not run.
