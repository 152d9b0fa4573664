==================================================
Run 81: constraint audit of run 80 on its own
==================================================

Run 81 is ``signoff run --only sdc,constrained,exceptions,clocks,goals``
on run 80's layout (final DEF MD5 e2dff8c54f4cb28886f27c4f8d157eb7) and the RTL of
commit 17c1c08, whose flow, constraints and RTL equal those of run 80
(commit a805d36). It ran with ``-j 5`` from 10:49, from the start of a
working window, and nothing else ran on the machine until 14:35. From
14:35 to 15:34 two ``--only`` runs for the goals check shared it
at the lowest priority (Section 3).

1. Verdict
==========

The four checks of the constraint audit passed on run 80's layout and
the repaired RTL. The run ended at 16:23, 5 h 34 min after it started,
with ``SIGNOFF FAIL`` from the goals check alone, which waits for the
figures of the bench and the layout that this run did not measure. The
goals check passed in runs of its own (Section 3).

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 20009 s
   PASS  constrained  19 of 19 items passed, 20009 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  clocks       16 of 16 items passed, 20009 s
   PASS  sdc          21 of 21 items passed, 20014 s
   figures: timed_endpoints=81882 exceptions=16 excepted_endpoints=970
            port_skew_ns=0.0199 clock_skew_ns=0.0455 clock_latency_ns=0.508

The port register skew of clk is 19.9 ps against 47.6 ps. The bound from
``rst_n`` to ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` is one of
the 16 exceptions that the exceptions check judged.

2. Constraint audit
===================

The audit traces each of the 2,067 timed ports (of 2,141) alone, in two
censuses for each mode, one before and one after the timing exceptions
are replayed. Each census takes the clock pairs and the registers first,
then the ports. Its facts file gains rows for each port, and Table 1
counts the ports that it names, sampled every ten minutes.

.. table:: Table 1. Ports traced by run 81's constraint audit, of 2,067

   ======  ===============  ===============  ===============  ===============
   Time    Before, func     Before, shift    After, func      After, shift
   ======  ===============  ===============  ===============  ===============
   12:18   314              315
   12:38   731              732
   12:58   889              930
   13:18   1,087            1,166
   13:38   1,938            2,027
   13:48   2,067            2,067            0                0
   14:08                                     65               214
   14:28                                     319              386
   14:48                                     702              806
   15:08                                     824              967
   15:28                                     945              1,088
   15:48                                     1,106            1,249
   15:58                                     1,186            2,005
   16:01                                     1,227            2,067
   16:11                                     1,933            2,067
   ======  ===============  ===============  ===============  ===============

The first census, with the clock pairs and registers, took two and a
half hours (11:18 to 13:48), as long as in runs 73 and 79. The second
kept the same pace while it ran alone: 65 to 319 ports of the functional
mode and 214 to 386 of the shift mode from 14:08 to 14:28, against about
5 ports a minute in run 79, which shared the machine. From 14:48 to 15:38
it traced 6 to 7 ports a minute in each mode, on the part of the port
list where the first census had traced about 9, while the goals runs
shared the machine. The shift mode's audit ended at about 16:01 and the
functional mode's at about 16:22. The audit thus took 5 h 4 min and the
run 5 h 34 min. In a whole run the audit starts after the timing checks,
about an hour and a half in (runs 73 and 79), so a whole run takes about
six and a half hours, longer than a working window of six.
``signoff/pending`` records this as ``signoff_run_time``.

3. Goals
========

The goals check needs the figures of the bench and of the layout, which
a run with ``--only goals`` does not measure. ``signoff run --only
bench,size,goals`` (14:37 to 14:55) passed the bench (16 of 16 runs) and
the three bench goals, and gave no die area. ``signoff run --only
bench,placement,goals`` (15:15 to 15:34) passed every goal:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 58 s
   PASS  bench        16 of 16 items passed, 1152 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_prefetches_per_kcycle=1000 bench_triggers_per_kcycle=500
            bench_stream_gap_excess=0 die_area_um2=45070

4. Not checked
==============

The record check did not run. ``runs/signoff.csv`` then held run 55's
figures, of the RTL before the repairs and run 45's layout, and run 82
renewed it (``runs/82_record_renewal.rst``). Every other check of the
command has a verdict on the present RTL and layout from runs 79, 80 and
81. The SRAM macros have typical-only views,
so the clock figures at the macros are estimates.
