===========================================
Run 24: whole sign-off of run 23's database
===========================================

The sign-off command ran whole, in both modes and every group, on the final
database and GDS of run 23, with ``-j 4 --record`` and the configuration of
this commit. It is the first whole run in which the constraint audit
finished: the audit traces each of the 2,141 ports alone in both modes, and
the run took 9,766 s. The command's figures are in ``runs/signoff.csv``.

1. Verdicts
===========

The verdict was ``SIGNOFF FAIL``: 26 checks passed, clocks failed and DRC
stayed open on its pending row.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, lvs, crossings, rtl,
         bench, coverage, equiv, electrical, parasitics, slack, corners,
         power, ir, routing, macros, gatesim, mutants, exceptions,
         constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults, record
   OPEN  drc          3 of 5 items passed
         fail rule/M4.S.2: 246 of 'Min. horizontal spacing between M4 : 40nm' at (85.61, 149.72) ...
         fail rule/M4.W.5: 86 of 'Min. horizontal width of M4 : 44nm' at (117.56, 118.38) ...
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 102.5 ps (at most 60), u_fillpipe.stage1_data[270]$_DFF_P_/CLK; 2269 of 18236 pins over
         fail slew/shift/TT: 102.5 ps (at most 60), u_fillpipe.stage1_data[270]$_DFF_P_/CLK; 2269 of 18236 pins over

The figures that the run gave are listed below.

=============================  ===============================
Figure                         Run 24
=============================  ===============================
Setup slack                    +5.46 ps (func, SS)
Hold slack                     +6.63 ps (func, FF)
Slew and capacitance           0 pins over, both modes
Static IR drop at full load    VDD 1.92%, VSS 1.55%
Port skew, clk                 45.7 ps against 47.6 ps
Clock skew, registers          247 ps
Power, full load               108.85 mW (66.96 mW macros)
Coverage, lines and branches   99.86% and 99.82%
Mutants, all and control       29 of 30, 18 of 20
DRC markers beyond stock       332 (deck on 92 of 459 windows)
=============================  ===============================

2. Open items and their causes
==============================

Clock slew. The fill pipe's stage-1 data flops sit on the ungated clock in
the fill column, outside the block gate, and their leaves exceed 60 ps at
the typical corner. The flow gives the tree builder no clock slew target of
60 ps, so neither the tree nor the repairs aimed at it.

DRC. A count of the markers of both rules by place puts every one that
lies by a macro on a macro's pin edge (row-data, tag, filter and log
macros), none on the facing edges of macros placed back to back, which
the earlier row gave as the cause. The GDS merge writes each macro's LEF
pins and obstructions into its cell, since the kit has no layout of these
macros, and the markers fall where the routed pin wires meet those
shapes. A merge that leaves the macro cells empty was written and its DRC
and LVS run started, but the run was stopped before it reported, so the
fix is untried.

3. Own checks
=============

The project's checks ran on the same database, one make target at a time.

.. code-block:: text

   power-ratio     FIGURE idle_power_pct 1.80, FIGURE partial_power_pct 44.42   FAIL
   check-floorplan west_north 69.9%, fill_in 69.6%, match 67.4% above 65%      FAIL
   gated-flops     FIGURE gated_flop_pct 99.73                                  PASS
   vt-share        FIGURE slvt_pct 14.73                                        PASS
   clock-report    skew 269.8 ps slow, 206.1 ps fast, estimated wires           PASS
   reset-xcheck    0 unknown control outputs, RTL and final netlist             PASS
   scan-sim        32 chains, 715 cycles, no bit wrong                          PASS
   sram-enables    FIGURE sram_idle_enables 0 in all three workloads            PASS

Standard-cell power was 41.89 mW at full load, 18.61 mW at partial load and
0.75 mW idle. Both failures stand in ``signoff/pending``.
