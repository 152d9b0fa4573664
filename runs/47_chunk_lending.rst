===============================================
Run 47: chunk lending for the lone-stream rate
===============================================

The requirements ask that with N streams active each stream issues at
least once per N cycles. Each stream engine owns one 32 x 46 chunk, four
line slots of eight entries, and a line's round trip is about 111 cycles
at the bench memory's 100 cycles of latency. A lone stream therefore
gets at most 32 entries per round trip, and ``make stream-rate`` on run 45
gives a longest gap of 83 cycles (183 at 200 cycles of latency). This
run is the design attempt on that target, made within the required
macros. It is not part of the main line.

1. Design
=========

A stream whose neighbouring engines are free borrows their chunks. The
chunks form aligned groups of one, two, four or eight engines, each
holding its owner's engine, and the engines of lent chunks run no
stream. The rules, as written into the specification of the attempt:

* Growth. A group that finds its aligned buddy block idle marks it
  pending and joins it at the next edge, unless a start, a reclaim, a
  restart or a retirement falls on either edge.
* Start. A start takes the lowest engine of the largest aligned block
  that is wholly free, not lent and not pending. With none, the largest
  group gives up the half without its owner and the start takes that
  half's lowest engine. With no engine at all the start is dropped and
  counted in START_DROPS. Both choices are registered a cycle ahead, and
  the second counts a presented start as done.
* Restart. The stream that gives up a half keeps its head entries,
  lookahead queue, credit and tag, frees every slot in its old group and
  restarts at its next unread position. Its reads in flight become
  discards, counted per chunk from the read grant to the last entry out
  of the refill buffer, and dropped entry by entry.
* Lines. Each line goes, round robin, to the first chunk of the group
  with a free slot, fewer than four reads outstanding and eight cycles
  since its last read, and a stream may read every two cycles. Slots
  carry a 6-bit line sequence number, and the head reads the chunk whose
  oldest slot holds the next one. That read is decided a cycle ahead and
  registered at the chunk, into a fourth head entry, and the chunks'
  read data are ORed per pair, quad and octet.
* Retirement frees the whole group at the next edge. ARIDs name chunks
  (1 + chunk), four reads each.

Table 1 gives the rate that this sustains by the specification's
arithmetic, with the line's first entry at the head T + 8 cycles after
its request.

.. table:: Table 1. Stream rate by chunk group (arithmetic)

   ===  =====  ===========  =============  =====  ==============================
   N    T      Chunks each  Slots needed   Held   Rate
   ===  =====  ===========  =============  =====  ==============================
   1    100    8            15             32     1, up to T = 242
   1    200    8            27             32     1
   2    100    4            8              16     1/2, up to T = 238
   2    200    4            14             16     1/2
   3    100    2, 2, 4      6              8, 16  1/3, pairs up to T = 170
   3    200    2, 2, 4      10             8, 16  0.29 for the pairs
   ===  =====  ===========  =============  =====  ==============================

Three streams at 200 cycles need 30 of the 32 slots, and whole chunks
cannot give each of them 10. The donor of a reclaim waits about T + 7
cycles once, and streams left on single chunks after retirements meet
the rate only up to T = 28N - 10. These stay limits of the attempt.

2. Review
=========

A reviewer who got only the requirements and the changed specification
worked cases through it and found eight faults, three of them high (two
starts on one engine, a growth that joins a block no longer beside its
group, and reads outstanding across a restart left undefined). Each was
fixed in the specification before the RTL was finished. The findings
stand in the Zaurak-TPF Design Review, section 3.

3. Bench and synthesis
======================

The testbench was brought to the new rules from the specification alone
and gained five runs (lone_growth, reclaim, group_events, retire_grown and
start_drops). All fifteen sign-off bench runs pass on the final RTL of
the attempt. Table 2 gives the longest gap per stream from ``make
stream-rate``.

.. table:: Table 2. Longest gap per stream, cycles

   ===  =================  ==========================  =================  =============================
   N    Run 45, T = 100    Run 47, T = 100             Run 45, T = 200    Run 47, T = 200
   ===  =================  ==========================  =================  =============================
   1    83                 1                           183                1
   2    49, 47             2, 2                        151, 147           2, 2
   3    24, 24, 25         3, 3, 3                     122, 127, 123      31, 5, 24
   ===  =================  ==========================  =================  =============================

At three streams and 200 cycles the two pair streams miss, as Table 1
predicts. The quad stream's gap of 5 comes from the bench's
confirmations: it issues ahead while the pair streams wait for data, runs
out of its credit of 16, and resumes three cycles after the next
confirmation.

Synthesis gave 74,872 cells and 19,344 flops, against 67,357 and 18,237
for run 45's RTL (+11%). The stream engines grew from 2,248 to 2,824
flops and the group unit adds 66.

4. Layout
=========

Run 47 is the attempt's RTL through the flow of commit 9d61137 (before
the ECO stage's detour rule), with the chunk macros placed in engine
order, engines 0 to 3 along the north edge and 4 to 7 at the bottom of
the north band, so that each quad stands on one side of the match
cluster.

=====================================  ================  ================
Figure                                 Run 45            Run 47
=====================================  ================  ================
Outline utilization at the floorplan   61.73%            64.14% (62%)
Placement, setup / hold ps             -122.4 / -21.2    -205.1 / -1.5
Global route, overflow edges           643               3,545
Global route, setup / hold ps          -98.7 / -7.1      -140.5 / -20.2
Routed, setup / hold ps                -39.2 / -0.0      +13.8 / +7.1
Router markers                         0                 0
Final, setup / hold ps                 +4.1 / +10.1      +9.6 / +10.1
Pins over the slew limit               0                 1 (641 ps)
Final instances                        100,681           111,079
Regions over 65%, final                west_logic        west_logic 66.6%,
                                       66.4%             west_north 69.5%,
                                                         match 72.3%,
                                                         issue 74.3%
Clock pins over 60 ps at TT            8 (82.4 ps)       2 (66.2 ps)
Skew, SS / TT / FF ps                  76.4/64.0/64.3    78.1/60.7/54.3
Partial-load power, of full load       38.95%            45.71%
Idle power, of full load               1.73%             1.82%
=====================================  ================  ================

The head read paths meet timing on the routed wires at SS: the chunk
flag to the read decision and back at +66.1 ps (783 ps of data path),
and chunk macro to head entry at +131.5 ps (714 ps). The 7,515 more cells
go into the north band, where the match region reached 68.4% and the
issue region 71.4% already at placement, and 1,490 stream and group
registers spilled west of x = 80 um (732 in run 45). The overflow sits at
the same hot spots as run 45's, about five times larger. The cause of the
partial-load rise was not traced. The two streams of that workload hold
four chunks each, so all eight engines' chunk sides are clocked, which is
the likely part of it.

.. image:: 47_final.png
   :width: 480

.. image:: 47_congestion.png
   :width: 480

5. Verdict
==========

Chunk lending meets the rate for one and two streams at 100 and 200
cycles of latency and for three streams at 100, and misses three streams
at 200. Its cells take the outline from 61.7% to 64.1% of the core, above
the 62% of the freeze, take four regions over 65% and the partial-load
power from 38.95% to 45.71% against 40%. The outline is fixed, so the
attempt costs more than it can carry, and the main line keeps one chunk
per stream. The row ``lone_stream_rate`` stays open with run 45's
figures and this attempt's. The specification, model, RTL, bench and
floorplan of the attempt are on the branches ``lone-stream`` and
``lone-layout``.

6. Not checked
==============

The attempt had no sign-off run, equivalence, gate-level bench, mutant
or coverage run, SRAM enable, reset or scan check. One seed was placed,
and no correction followed the global route's overflow. The one slow pin
is a routing detour of the kind that the ECO stage of commit 95028ff
routes again, which this run's flow did not have. The power check ran
alone on the three workloads. The specification's rate figures are
arithmetic, and the head read path's figures rest on the typical-only
macro models, so they are estimates.
