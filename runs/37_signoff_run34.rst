===========================================
Run 37: whole sign-off of run 34's database
===========================================

``make signoff`` ran in a clean clone of commit bdc6476 with an empty
build folder. It built the layout of run 34 from synthesis to GDS and its
views, and ran the sign-off command whole, in both modes and every group,
with ``-j 4 --record``. The clone stood outside the project's usual place,
so the lock check found no lock folder to compare and reported N/A; the
lock check of CI on the same commit compares it.

The run did not finish. The constraint audit, which traces each of the
2,067 ports alone in each mode on one thread, had traced 836 ports in the
functional mode and 777 in shift mode after 88 minutes, at 20 to 45 a
minute, when the run had to be stopped. The checks that wait for it
(clocks, sdc, constrained, exceptions, goals, record and faults) did not
report, no verdict line was printed, and ``runs/signoff.csv`` still holds
the figures of run 24.

1. Verdicts
===========

Twenty-one checks passed, electrical failed, four had nothing to judge, and
the rest had not reported when the run was stopped:

.. code-block:: text

   PASS  size, placement, design, structure, grid, lvs, equiv, crossings,
         coverage, rtl, bench, parasitics, slack, corners, power, routing,
         macros, ir, gatesim, drc, mutants
   N/A   frozen, rebuilt, lock (no lock folder beside the clone), antenna
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew36599/A 0.3305 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst load_slew36599/A 0.3216 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst load_slew36599/A 0.3305 ns (at most 0.32)
         fail slew/shift/TT: 1 pins over; worst load_slew36599/A 0.3216 ns (at most 0.32)
   not reported: clocks, sdc, constrained, exceptions, goals, record, faults, levels

The figures that the run gave are listed below.

=============================  ===============================
Figure                         Run 37
=============================  ===============================
Setup slack                    +32.6 ps (func, SS)
Hold slack                     +9.4 ps (func, FF)
Slew and capacitance           1 pin over, both modes
Static IR drop at full load    VDD 1.42%, VSS 1.14%
Mutants, all and control       30 of 32 and 20 of 20 caught
DRC markers beyond stock       none (deck on 92 of 459 windows)
=============================  ===============================

Of the 32 mutants of the first draw one was equivalent and one set
aside by rule, and the bench caught the other 30. Coverage passed with
one branch left uncovered (``tpf_rowcache``, line 649); the run wrote no
percentage before it was stopped. The slack figures are the worst of the timer's path lists of each mode
and corner in the run's folder, since the run wrote no report.

2. Open items and their causes
==============================

Electrical. One input of the scan enable tree, ``load_slew36599/A``,
sees 330.5 ps at SS and 321.6 ps at TT against the Liberty's 320 ps, in
both modes. The ECO stage found it in each of its last rounds and could
not repair it, since slew repair cuts no routed net for its length. The
ECO stage of commit c01a9f8 buffers such a load half way from its driver;
on run 34's routed design (run 40) it ends with no pin over its limit,
and the sign-off's slack and electrical checks pass on that database
(run 41, ``runs/40_eco_long_nets.rst``).

Clocks. Seven flop clock pins exceed 60 ps at the typical corner, behind
two register-level gates that the flow moved towards their leaf buffers
(``runs/31_clock_gate_leaves.rst``).

3. Own checks
=============

The project's checks ran on a copy of the same database, one make target
at a time, at commit 090bcbd, whose flow is bdc6476's. The clock report
of that commit also judges the insertion delay. The own checks of the
``make signoff`` run itself were stopped after the command's verdict,
since they repeat these.

.. code-block:: text

   power-runs      full 105.0 mW, partial 58.57 mW in all (sign-off power check)  PASS
   power-ratio     FIGURE idle_power_pct 1.75, FIGURE partial_power_pct 44.56      FAIL
   check-floorplan west_logic 66.2% above 65%; every other region under it     FAIL
   gated-flops     FIGURE gated_flop_pct 99.73                                  PASS
   vt-share        FIGURE slvt_pct 10.88                                        PASS
   sram-enables    FIGURE sram_idle_enables 0 in all three workloads            PASS
   reset-xcheck    0 unknown control outputs, RTL and final netlist             PASS
   scan-sim        32 chains, 715 cycles, no bit wrong                          PASS
   check-views     LEF pins, Liberty port timing, netlist proved equal to RTL   PASS
   clock-report    skew 116.7 ps SS, 93.2 TT, 81.2 FF; 7 pins over 60 ps at TT;  FAIL
                   insertion 548.4 ps at SS
   stream-rate     gaps of 83, 49 and 25 cycles at 100 cycles of latency        FAIL
