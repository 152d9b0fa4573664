=================================================
Run 43: log staging macros on the west edge
=================================================

The floorplan check holds every region's cells to 65% of its free area.
On run 35 (the layout of commit 9d61137) the west strip's logic region, the
fence of the AXI master, the log appender and the register block, ends
at 66.4% of 4,957 um2, about 3,290 um2 of cells. The two log staging
regfiles (fakeregfile_64x64, 8.36 x 28 um) stood inside that region at
x = 18 um and took 468 um2 of it. Runs 32 and 33 moved the register
block out of the region instead and took the match and issue regions
over the limit.

1. Change
=========

Run 43 places both regfiles against the core's west edge above
the fill column (x = 0 to 8.36 um, y = 105.0 to 161.1 um), outside the
fence. Their pins lie on the left edge of the LEF, so they are mirrored
(MY) to face east across the row gap (x = 8.9 to 12 um) to the fence.
The halo, the 3 um margin below the north edge and the stacking are
unchanged. The floorplan check now requires them mirrored, east edge
west of x = 12 um and bottom above the row-data field. On run 35's
final DEF, where they stand at x = 18 um in R0, it fails as it must:

::

   FAIL macro u_logapp.g_buffer[0].u_staging.u_macro at (17.982, 133.104) to (26.342, 161.104), outside the strip west of the west-strip fence
   FAIL macro u_logapp.g_buffer[0].u_staging.u_macro is R0, designed MY

The change is ``log_x`` at 0 um and the orientation MY in the floorplan
script's log staging step, with a check that the macros stay west of
the fence and above the field. It was built on commit 9d61137 and is
not on the main line. The synthesized netlist is 9d61137's.

2. AXI pins in front of the macros
==================================

The macros block M1 to M4 over their whole area (M4 from 0.1 to 8.26 um
of the width) and leave M5 to M7 free. Of the 706 AXI pins, 238 on M4
and 166 on M6 stand between y = 105.0 and 161.1 um, in front of the
macros, with the 2.16 um core margin between the pins and the macros'
obstructions. The M4 pins are therefore not boxed in. They rise to M6
in the margin and cross the 8.36 um macro column on M6, where the
column's 876 tracks lose 5.76 um to 20 power straps. Global routing
showed no overflowing edge west of x = 40 um, and after detailed
routing all 404 nets are routed, with 266 of them crossing the column
on a single M6 segment and no router violation. Had the M4 pins been
boxed in, the least change would have been to place the AXI pins in
front of the macros on M6 alone.

3. Where the west edge's logic went
===================================

In run 35's final layout the strip west of the fence and north of the
field (x < 12 um, y > 86 um) holds 539 um2 of cells that belong to no
fence. Table 1 gives them.

.. table:: Table 1. Cells west of the fence, north of the field, final stage

   ========================================================  ===========  =========
   Cells                                                     Run 35       Run 43
   ========================================================  ===========  =========
   Match lookahead queue entries (``u_match.g_queue``)       83.5 um2     0
   Stream line address registers (``u_stream_gen``)          96.4 um2     67.1 um2
   Issue age counters, log appender cells                    10.3 um2     7.0 um2
   AXI port buffers                                          43.3 um2     44.9 um2
   Repair and hold buffers                                   114.6 um2    70.8 um2
   Clock buffers and gates                                   30.5 um2     9.6 um2
   Unnamed logic                                             152.0 um2    34.4 um2
   Taps                                                      8.5 um2      8.5 um2
   Total                                                     539.1 um2    242.2 um2
   ========================================================  ===========  =========

Beside the macros the strip keeps 242 um2, and the rest moved east
into the north band. All 83.5 um2 of queue entries now stand in the
tags, issue and match regions, and the match region gained 83 um2 (53
of unnamed logic, 17 of clock cells, 18 of stream registers), the issue
region 34 um2 and the tags region 63 um2. The west strip's fence kept
its cells and gave the AXI refill registers more room in its north part.

4. Results
==========

Table 2 compares the regions on the placed, globally routed and final
DEF (``make check-floorplan CHECK_DEF=...``).

.. table:: Table 2. Region utilization of free area

   ===========  ======================  ======================  ======================
   Region       Placed, 35 / 43         Global route            Final
   ===========  ======================  ======================  ======================
   west_logic   59.6% / 54.0%           66.2% / 59.8%           66.4% / 59.9%
   west_north   59.6% / 54.1%           64.4% / 59.4%           64.9% / 59.7%
   tags         49.1% / 52.2%           53.5% / 54.9%           54.1% / 55.3%
   match        60.6% / 62.5%           63.4% / 65.6%           63.8% / 66.1%
   issue        61.9% / 62.9%           63.5% / 64.6%           64.2% / 65.1%
   ===========  ======================  ======================  ======================

The free area of west_logic grows from 4,957 to 5,425 um2. west_north
keeps its free area, since the macros stay inside it, and loses 159 um2
of cells. The final check reads:

::

   PASS utilization: region west_logic  59.9% of   5425 um2 free
   FAIL utilization: region match       66.1% of   3715 um2 free, above 65.0%
   FAIL utilization: region issue       65.1% of   3756 um2 free, above 65.0%

Table 3 gives the stage figures.

.. table:: Table 3. Before and after

   ================================  ==================  ==================
   Figure                            Run 35              Run 43
   ================================  ==================  ==================
   Placed, setup WNS / TNS ps        -122.4 / -511.1     -84.9 / -937.9
   Global route, setup WNS / TNS ps  -98.7 / -826.6      -100.3 / -1,859.7
   Global route, hold ps             -7.1                +1.1
   Global route, overflow edges      643                 76
   Routed, setup / hold ps           -39.2 / -0.0        -61.9 / +7.6
   Router violations                 0                   0
   ECO rounds, nets rerouted         6, 5,906            4, 3,140
   Final, setup / hold ps            +5.1 / +10.2        -0.6 / +10.5
   Final, pins over slew limit       7                   0
   Final instances                   100,613             100,306
   Final cell area                   14,587 um2          14,431 um2
   Regions over 65%, final           1 (west_logic)      2 (match, issue)
   ================================  ==================  ==================

Run 35 ran the ECO stage as it was before commit c01a9f8. A build of
9d61137 from scratch gave run 35's figures up to detailed routing, and
+5.8 / +9.6 ps, 100,723 instances and the same regions at the final
stage. The final
setup miss is one row-cache path, which the last ECO round read at
+0.1 ps before the final extraction:

::

   u_rowcache.fs_ptr[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1341.39 1341.96   -0.57 (VIOLATED)

It starts at ``u_rowcache.slot_head`` through three hold buffers and
does not touch the west strip.

5. Verdict
==========

The move meets the limit in the west strip and costs nothing in
routing, but the unfenced logic that the AXI pins draw to the west edge
has nowhere else to go than the north band, whose match and issue
regions were within 1.2 points of the limit. The change trades one
region over 65% for two, as runs 32 and 33 did, and is not proposed for
the main line as it stands. A correction was not tried, because global
routing stayed within the bounds for going on to detailed routing
(900 overflowing edges, -150 ps).

6. Not checked
==============

One seed only. The views, the hand-off checks, equivalence, the early
sign-off, the flow gate, the clock report, the power runs, scan
simulation and the sign-off command were not run on this layout, and
the power grid's drop with the macro grid at the edge was not analysed.
The GDS was merged but not inspected. ``make check-floorplan-fault`` was
run on the placed DEF and failed as it must.
