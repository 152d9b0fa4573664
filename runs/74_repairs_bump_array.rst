=======================================================
Runs 74 to 78: repaired RTL and the 50 um bump array
=======================================================

Six faults of the RTL were mended at their cause: the APB read data and
error flag now keep their value through a clock-domain reset, the three
AXI valids are gated by ``rst_n`` after their flops, the log write of a
line waits while a stream has that line outstanding, a row landing
becomes urgent after 8 cycles at the head and is then written within 6
more, the victim choice excludes the way held for the previous trigger's
update, and a trigger with CTRL.learn 0 ends the update context. Each
has a bench run that fails on the RTL before the mend (``apb_reset_read``,
``axi_reset_valid``, ``chunk_hold``, ``landing_progress``,
``victim_choice``, ``learn_gap``). The bumps of both rails moved onto one
50 um array with the nets alternating, where the VSS columns had stood
25 um east of the VDD columns. These runs lay the result out. Run 78 is
the main line.

.. image:: 78_final.png
   :width: 480

1. Runs
=======

Table 1 lists the five layouts. Each ran with four threads. Runs 74 and
75 stopped in the ECO stage. Runs 77 and 78 are the ECO and final stages
of runs 76 and 75 again, with the clock balance of Section 3.

.. list-table:: Table 1. Layouts
   :header-rows: 1
   :widths: 8 30 22 40

   * - Run
     - RTL and grid
     - Commit
     - Result
   * - 74
     - RTL of run 69, 50 um array
     - 2f99650
     - routed at +9.5 ps setup and +5.3 ps hold, 870 overflowing edges at
       global route; the ECO stage stopped in round 2 with 444 router
       markers
   * - 75
     - repaired RTL, 50 um array
     - 26301f6
     - routed at -33.3 ps and +6.6 ps, 3,754 overflowing edges; the ECO
       stage stopped in round 2 with 92 markers
   * - 76
     - repaired RTL, offset grids
     - 81b04bb
     - routed at +17.3 ps and +0.3 ps; final at -15.9 ps and +11.9 ps with
       109,607 instances
   * - 77
     - run 76's route, new balance
     - 12b8497
     - final at -3.6 ps and +10.2 ps, 101,126 instances
   * - 78
     - run 75's route, new balance
     - d20b5b2
     - final at +0.7 ps and +10.1 ps, 101,051 instances, no router marker

Setup is at SS in the functional mode and hold at FF, by the flow's own
timing on its extracted wires. Synthesis of the repaired RTL gives
68,055 cells and 18,256 registers, against 67,357 and 18,237 before.

2. The ECO stage on runs 74 to 76
=================================

On runs 74 and 75 the second ECO round rerouted 7,592 and 9,887 nets and
its two router calls ended with markers, most of them shorts on M4 and M6
over log staging macro 0 (x 20 to 30 um, y 120 to 170 um). The router's
note read:

.. code-block:: text

   Why: the count falls too slowly to reach 0. Cure: fewer wires over
   blocks (most over u_logapp.g_buffer\[0\].u_staging.u_macro)

The offset grids with the repaired RTL (run 76) went through all six
rounds, but ended at -15.9 ps with 12,746 hold buffers and 5,048 clock
tree cells, against 7,659 and 1,493 on run 72. Its west strip logic
region filled 74.0% of its free area, the north part 72.5%, and the match
and issue regions 67.6% and 67.9%.

The log of each of these runs shows the cause. The clock balance hangs
its window from the latest flop, 47 ps below it, and buffers every leaf
net whose sinks all come before the window. On run 69 the latest flop
was at 506 ps, near the bulk of the tree, and ten nets took a buffer. On
run 76 one branch of the row cache unit gate reached 598.8 ps, while the
clock report of the routed design put 99% of the register pins in the
bulk (mean 511.4 ps):

.. code-block:: text

   clock balance: latest flop 598.8 ps, window from 551.8 ps, late macro pins:
   clock balance: 1762 leaf nets delayed, 0 macro gates moved
   clock balance: 1668 leaf nets delayed, 0 macro gates moved
   u_rowcache.u_unit_gate   2264 sinks  517.8  570.3 ps

The window thus covered almost the whole tree. Each round delayed more
than 1,600 leaf nets by a buffer, the delayed flops then took 3,152 and
2,260 hold buffers in the first two rounds, and so ten thousand nets were
rerouted in each round. Run 74 delayed 2,056 nets in its first round. The
grid was not the cause, since the offset grids did the same.

3. Fix
======

The window now hangs from the 99th percentile of the flop clock arrivals
(``balance_percentile`` in the ECO stage), so that a few late flops no
longer pull it over the tree, as the balance was meant to treat only the
ends of the tree. On the same routed databases:

.. code-block:: text

   run 77: latest flop 598.8 ps, 569.4 ps at the percentile, window from 522.4 ps
           72 leaf nets delayed, then 0
   run 78: latest flop 634.4 ps, 568.5 ps at the percentile, window from 521.5 ps
           0 leaf nets delayed, then 0

.. list-table:: Table 2. ECO stage before and after the fix
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 76
     - Run 77
     - Run 78
   * - Setup at SS, final
     - -15.9 ps
     - -3.6 ps
     - +0.7 ps
   * - Hold at FF, final
     - +11.9 ps
     - +10.2 ps
     - +10.1 ps
   * - Hold buffers
     - 12,746
     - 7,497
     - 7,140
   * - Clock tree cells
     - 5,048
     - 1,690
     - 1,673
   * - Instances
     - 109,607
     - 101,126
     - 101,051
   * - ECO rounds, time
     - 6, 838 s
     - 4, 354 s
     - 6, 432 s
   * - West strip logic, north part
     - 74.0%, 72.5%
     - not read
     - 66.2%, 66.2%

Run 77's worst path at the final stage runs from ``axi_awready`` to
``u_axi.aw_valid_q`` through a hold buffer of 113 ps. Run 78 meets setup
and is the main line, so the 50 um array is kept.

4. Static drop of the 50 um array
=================================

The ir check on run 74's routed database, before its ECO stage, read
VDD 1.74% and VSS 1.63% at full load (102 mW) against 2.4%, with the
worst VDD point at chunk macro ``u_stream_gen[6]`` and the worst VSS point
at a clock buffer by the north-east corner. The offset grids had read
1.39% and 1.14% (run 55). Each rail now has 12 bumps, against 15 and 18.
The ir check on run 78's final database is recorded in Section 5.

5. Sign-off checks on run 78
============================

The checks below ran on run 78 with ``signoff run --only``, beside the
CI of commit d20b5b2, so their times are long. The whole sign-off run has
not been made on run 78, so the design is not signed off.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2575 s
   PASS  parasitics   3 of 3 items passed, 2578 s
   PASS  slack        36 of 36 items passed, 2583 s
   PASS  corners      11 of 11 items passed, 2584 s
   setup/func/SS  +2.3 ps  u_fillpipe.stage1_data[131] to u_fillpipe.stage2_data[131]
   hold/func/FF   +8.6 ps  u_rowcache.ev_data[92] to u_rowcache.ev_data[98]/SI
   PASS  ir           2 of 2 items passed, 2284 s
   drop/VDD 1.7154 % (at most 2.4), 12 mV at u_stream_gen[6].u_stream.u_chunk.u_macro
   drop/VSS 1.547 % (at most 2.4), 10.8 mV at u_stream_gen[2].u_stream.u_chunk.u_macro

The own checks on run 78 gave:

.. code-block:: text

   FIGURE gated_flop_pct 99.73          GATED FLOPS PASS
   FIGURE slvt_pct 8.49                 VT SHARE PASS
   FIGURE clock_skew_slow_ps 105.4      CLOCK REPORT FAIL (also 70.2 TT, 59.3 FF)
   FIGURE clock_insertion_slow_ps 603.6
   FIGURE clock_slew_typical_ps 68.7    2 clock pins over 60 ps
   utilization: region west_logic 66.2%, west_north 66.2%, above 65.0%
   workload cells 35.0327 mW, partial 13.7579 mW, idle 0.5686 mW (power check, typical)
   FIGURE idle_power_pct 1.62  FIGURE partial_power_pct 39.27  POWER RATIO PASS
   SCAN SHIFT PASS: 32 chains, 715 cycles
   FIGURE sram_idle_enables 0           SRAM ENABLES PASS
   RESET XCHECK PASS on the RTL
   STILL UNKNOWN scan_out[17] after the sweep   (final netlist)
   STILL UNKNOWN scan_out[21] after the sweep

The clock report's late pins are twelve flops of
``u_rowcache.fill_update_sig[1]``, on a subtree of their own below a
register-level gate (605.8 ps after the tree against a mean of 543.8 ps),
and the tag macro clock pins (568 to 574 ps). The clock balance leaves
them alone now, since they lie above its percentile, and run 69 had met
the clock targets with the RTL before the repairs. The two unknown scan
outputs come from chains that now end on flops that load again from
state without reset. Both stand in the pending list.

6. What did not run
===================

The whole sign-off run, the gate-level simulation, the power reports of
the three workloads in ``doc/power.rst``, the DRC and LVS, the constraint audit and the hand-off
views were not run on run 78. The chunk read that waits at
ARREADY while its line is staged is checked only at the ports, and the
bound of the row landing (14 cycles from the head) rests on reasoning,
since no bench run reaches the merge window after a landing turns
urgent.
