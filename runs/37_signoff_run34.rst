===========================================
Run 37: whole sign-off of run 34's database
===========================================

``make signoff`` ran in a clean clone of commit bdc6476 with an empty
build folder. It built the layout of run 34 from synthesis to GDS and its
views, and ran the sign-off command whole, in both modes and every group,
with ``-j 4 --record``. The clone stood outside the project's usual place,
so the lock check found no lock folder to compare and reported N/A; the
lock check of CI on the same commit compares it.

The run took 13,070 s, most of it in the constraint audit, which traces
each of the 2,067 ports alone in each mode on one thread. The command's
figures are in ``runs/signoff.csv``.

1. Verdicts
===========

The verdict was ``SIGNOFF FAIL``: 25 checks passed, electrical failed,
clocks stayed open on its pending row, and seven had nothing to judge.

.. code-block:: text

   PASS  size, placement, design, structure, grid, lvs, equiv, crossings,
         coverage, rtl, bench, parasitics, slack, corners, power, routing,
         macros, ir, gatesim, drc, mutants, exceptions, constrained, sdc,
         goals
   N/A   lock (no lock folder beside the clone), frozen, antenna, rebuilt,
         levels, faults, record
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew36599/A 0.3305 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst load_slew36599/A 0.3216 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst load_slew36599/A 0.3305 ns (at most 0.32)
         fail slew/shift/TT: 1 pins over; worst load_slew36599/A 0.3216 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 72.349 ps (at most 60), u_issue.spacing_q[6]$_SDFFE_PP0P_/CLK; 7 of 18236 pins over
         fail slew/shift/TT: 72.349 ps (at most 60), u_issue.spacing_q[6]$_SDFFE_PP0P_/CLK; 7 of 18236 pins over

The figures that the run gave are listed below.

=============================  ===============================
Figure                         Run 37
=============================  ===============================
Setup slack                    +32.6 ps (func, SS)
Hold slack                     +9.4 ps (func, FF)
Slew and capacitance           1 pin over, both modes
Clock pin slew at TT           72.3 ps, 7 pins over
Port skew, clk                 29.8 ps against 47.6 ps
Clock skew, registers          111.2 ps
Static IR drop at full load    VDD 1.42%, VSS 1.14%
Power, full load               105.00 mW (66.96 mW macros)
Coverage, lines and branches   99.86% and 99.82%
Mutants, all and control       100% and 100% of those judged
DRC markers beyond stock       none (deck on 92 of 459 windows)
=============================  ===============================

Of the 32 mutants of the first draw one was equivalent and one set
aside by rule, and the bench caught the other 30 and all 20 control
mutants.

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
