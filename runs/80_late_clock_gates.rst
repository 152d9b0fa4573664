====================================================
Run 80: late register-level clock gates in the ECO
====================================================

Run 80 is the ECO and final stages of run 78 again, on its routed
database, with a clock balance that also brings late branches in. Run 78
missed the clock targets of the specification (skew 105.4 ps at SS
against 50 ps, insertion delay 603.6 ps against 550 ps, 68.7 ps of clock
pin slew at TT against 60 ps). Run 80 meets all three and is the main
line.

.. image:: 80_final.png
   :width: 480

1. Cause
========

The latest sinks of run 78 were twelve flops of
``u_rowcache.fill_update_sig[1]`` at 603.6 ps at SS. Their gate, a
register-level ICGx1 from synthesis, drives a subtree of two buffer
levels of its own. The first buffer stands 37 um east of the gate, over
53 um of wire, and 47 um of wire run back from it to the leaves. The
gate's output reached 130.9 ps of slew:

.. code-block:: text

   gate clock pin            417.7 ps
   gate output               485.8 ps   (130.9 ps slew)
   first buffer output       562.1 ps
   flops                     601.2 to 603.6 ps

The clock tree stage already gave this branch 576.9 ps on estimated
wires, and the cells did not move after it, so the lateness comes from
the tree build and routing added about 27 ps. Fourteen more row cache
gates put their flops at 545 to 556 ps.

The four tag macro gates stood in the row cache fence 52 to 57 um from
both their clock pins and the leaf buffers beside the pins, so the tag
macros came at 552 to 574 ps, way 2 with 68.7 ps of slew at TT. The ECO
stage moves such a gate beside its macro, but only for a macro pin later
than the latest flop, which the branch above had put at 634 ps with the
derate. The move therefore did not run.

The earliest flops (498.2 ps) are lookahead queue flops of the match
unit behind register-level gates that drive them without a leaf buffer.
They lay just below the balance window, so no leaf net was delayed.

2. Fix
======

The clock balance of the ECO stage now also treats late branches. A
register-level gate with no gate below it, at most 32 sinks and a sink
after the window's top takes the best of ICGx1 to ICGx5 by the timer on
the extracted wires, and each tree buffer below it the better of BUFx12
and BUFx16f. The gates with the large clock pin (DC) are left out,
because they slowed their neighbours on a shared leaf. A macro pin after
the window's top counts as late, so the tag macro gates move as they did
in run 69. The window is 42 ps with the derate (40 ps without), which
leaves 10 ps of the 50 ps limit to the sinks above the 99th percentile.

A first trial also took out the upper buffer level below small gates. On
three row cache gates whose leaves span 95 to 160 um that made the flops
later (skew 75.1 ps at SS), and its last round left -56 ps of setup on a
fill bus path, so the removal was dropped. The trial's databases were
overwritten.

The first round of run 80 delayed 9 leaf nets, sized 22 clock cells and
moved the 4 tag gates. The branch of ``fill_update_sig[1]`` went from
634.4 to 565.6 ps as the ECO stage times it:

.. code-block:: text

   clock balance: gate clockgate$_858 of 12 sinks from 634.4 to 565.6 ps:
                  ICGx1_ASAP7_75t_L to ICGx5_ASAP7_75t_L, clkbuf_0__020910_ to BUFx16f_ASAP7_75t_R
   clock balance: 9 leaf nets delayed, 22 clock cells sized, 4 macro gates moved

3. Results
==========

Table 1 compares the two final layouts. The clock figures come from the
project's clock report on the final DEF and its extracted parasitics,
the slack from the flow's final stage.

.. list-table:: Table 1. Runs 78 and 80
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 78
     - Run 80
   * - Clock skew at SS, TT, FF
     - 105.4, 70.2, 59.3 ps
     - 47.9, 41.0, 39.4 ps
   * - Insertion delay at SS
     - 603.6 ps
     - 548.8 ps
   * - Worst clock pin slew at TT
     - 68.7 ps
     - 42.4 ps
   * - Setup at SS, hold at FF (flow)
     - +0.7, +10.1 ps
     - +0.0, +8.6 ps
   * - Instances
     - 101,051
     - 101,215
   * - Hold cells (HB)
     - 6,857
     - 7,017
   * - ECO rounds, time
     - 6, 432 s
     - 3, 203 s
   * - West strip logic, north part
     - 66.2%, 66.2%
     - 66.2%, 66.2%

The latest pins are now ``u_rowcache.fill_update_valid`` and
``previous_valid`` at 548.8 ps, and the earliest a flop of stream engine
4 at 500.9 ps. Both margins are small: insertion delay is 1.2 ps under
its limit and the flow's setup slack 0.05 ps.

4. Checks on run 80
===================

The sign-off checks below ran on run 80 with ``signoff run --only``,
beside the whole sign-off run of run 78 (run 79), so their times are
long. The own checks ran on the final netlist and DEF.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2098 s
   PASS  parasitics   3 of 3 items passed, 2102 s
   PASS  slack        36 of 36 items passed, 2106 s
   PASS  corners      11 of 11 items passed, 2107 s
   setup/func/SS  +7.5 ps   u_fillpipe.stage1_data[131] to u_fillpipe.stage2_data[131]
   hold/func/FF   +8.6 ps   axi_rid[1] to u_axi.r_id_q[1]
   setup/shift/SS +735.9 ps
   slew/func/SS   300 ps at u_axi.g_refill[7].slot_data_q[353]/SE (at most 320 ps)
   capacitance    11.67 fF (at most 23.04 fF)

   FIGURE clock_skew_slow_ps 47.9      CLOCK REPORT PASS (41.0 TT, 39.4 FF)
   FIGURE clock_insertion_slow_ps 548.8
   FIGURE clock_slew_typical_ps 42.4
   FIGURE gated_flop_pct 99.73         GATED FLOPS PASS
   FIGURE slvt_pct 8.49                VT SHARE PASS
   SCAN SHIFT PASS: 32 chains, 715 cycles
   FIGURE sram_idle_enables 0          SRAM ENABLES PASS
   workload cells 35.0504 mW, partial 13.7578 mW, idle 0.5697 mW (power check, typical)
   FIGURE idle_power_pct 1.63  FIGURE partial_power_pct 39.25  POWER RATIO PASS
   utilization: region west_logic 66.2%, west_north 66.2%, above 65.0%
   STILL UNKNOWN scan_out[17] after the sweep   (final netlist)
   STILL UNKNOWN scan_out[21] after the sweep

The ir check on run 80 (1,852 s) read the same drop as on run 78:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1852 s
   drop/VDD 1.7164 % (at most 2.4), 12 mV at u_stream_gen[6].u_stream.u_chunk.u_macro
   drop/VSS 1.5473 % (at most 2.4), 10.8 mV at u_stream_gen[2].u_stream.u_chunk.u_macro

The layout checks of the whole run, again with ``--only`` on run 80, all
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  crossings    7 of 7 items passed, 204 s
   PASS  macros       23 of 23 items passed, 278 s
   PASS  rtl          6 of 6 items passed, 411 s
   PASS  lvs          7 of 7 items passed, 490 s
   PASS  routing      6 of 6 items passed, 2957 s
   PASS  gatesim      24 of 24 items passed, 3606 s
   PASS  drc          3 of 3 items passed, 4624 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 88713 markers lie in 14 rules that stock blocks break too, and are not judged

5. Not checked
==============

No whole sign-off run was made on run 80, so the constraint audit and the
checks that wait on it (sdc, constrained, exceptions, clocks, goals and
record) have not run on it. The function checks (design, bench,
coverage, mutants) did not run again, since the RTL is run 79's, and the
sign-off power check ran once for each workload through ``make
power-runs``. The hand-off views were written from run 80 but the power
reports of ``doc/power.rst`` and the tables of the integration notes are
run 78's, whose netlist differs only in the clock cells that the ECO
stage sized or added. The lone-stream rate was not run again.
