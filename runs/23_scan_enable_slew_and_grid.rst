==============================================
Run 23: scan enable slew and the supply mesh
==============================================

Run 22 met setup and hold in the sign-off's timing but left 1,610 pins over
the slew limit at SS, and run 18 left the static drop on VSS at 2.52%
against 2.4%. Run 23 rebuilt the block with make from synthesis, on four
threads, with the two fixes below and no other change. The netlist is that
of the frozen RTL (68,363 cells, 18,236 registers).

1. Slew on the scan enable tree
===============================

Of the 1,610 pins over slew in run 22, 1,515 were scan enable pins of
flops, driven by small buffers of the scan enable tree 50 to 100 um away
(for example an INVx1 feeding a row of row-cache flops). The functional SDC
holds ``scan_en`` at 0 by case analysis, so the timer gave the tree no
transition and every repair step passed it by. The flow read 34 pins over
slew after the ECO of run 22, and 1,794 with the case lifted. The sign-off
judges slew in both modes, on the same wires.

The repair steps at placement, global routing and in each ECO round now
lift the case while they run. The ECO repairs slew with a 20% margin,
because it sizes the new buffers on global routes, and it stops only when
setup, hold and slew are all met, after six rounds at most.

2. Supply mesh
==============

The worst VSS drop of run 18 (17.6 mV) sat on short row pieces between the
chunk macros, x 180.6 to 190.5 um, fed by one M5 via stack. The worst VDD
drop was at a chunk macro by the north edge, 24 um from the nearest M8
strap. Every row piece shorter than 16 um now gets M5 pairs halfway between
the regular straps (11 pieces, 22 pairs). M8 pairs midway between the bump
rows and by the north and south edges, and one M9 strap of each net midway
between the columns, bring every cell within about 12 um of an M8 strap of
each net. A second M9 pair between the columns did not fit at the strap
spacing.

3. Figures
==========

The table gives the stages of run 23, setup at the slow corner and hold at
the fast one, as the flow reads them. Slew counts pins over the limit with
the scan enable case lifted.

================  ========  =========  ======  ===================
Stage             WNS (ps)  Hold (ps)  Slew    Other
================  ========  =========  ======  ===================
Placed            -97.0     -10.2      0
Clock tree        12.3      9.8        11
Global route      -322.6    -26.2      372     2,107 edges
Detailed route    -298.0    -16.6      177     0 markers
ECO, 6 rounds     8.4       10.0       0       0 markers
================  ========  =========  ======  ===================

The ECO rounds read -298.0, -82.9, -40.3, +2.4, -7.2 and +8.4 ps of setup
with 177, 87, 9, 2, 1 and 1 pins over slew; the first inserted 1,182 hold
buffers. The final database has 112,511 instances, 15,661 um2 of standard
cells and a total utilization of 70.2%. The flow took about 23 minutes from
the floorplan, 13 of them in the ECO stage.

The sign-off command's slack, electrical and IR checks then ran on the
final database.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row zaurak_tpf:electrical: remove the row
         pass slew/func/SS: 0 pins over; worst u_regs.counter[3][30]$_SDFFE_PP0P_/SE 0.3098 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed
         pass drop/VDD: 1.9173 % (at most 2.4), 13.4 mV at clkbuf_leaf_1__019974_ (5.67, 98.01)
         pass drop/VSS: 1.5529 % (at most 2.4), 10.9 mV at _072883_ (173.313, 102.06)
         fail pending/*: nothing fails under the pending row zaurak_tpf:ir: remove the row

Both rows were removed from the pending list. The IR figures of run 22's
column are those of run 18, since run 22 had no IR check.

=======================  ============  ============
Figure                   Run 22        Run 23
=======================  ============  ============
Setup slack (ps)         +3.97         +5.46
Hold slack (ps)          +1.4          +6.6
Slew, pins over (SS)     1,610         0
IR drop VDD              < 2.4% (18)   1.92%
IR drop VSS              2.52% (18)    1.55%
Instances                107,114       112,511
Global route overflow    797           2,107
=======================  ============  ============

4. Costs and what was not checked
=================================

Repairing the scan enable tree at global routing added about 2,250 buffers
and raised the global-route overflow from 797 to 2,107 edges. The router
still finished with no marker, but detailed routing started with overflow,
under the flow's limit of 4,200 edges rather than at none. Setup at detailed
routing fell from -101 to -298 ps, which the ECO recovered. A widened west
strip (50 um, fill column 15 um) was tried alongside and stopped at global
routing with 6,966 overflowing edges, crowded at the south edge between
x 180 and 184 um, so the west strip's north region stays over its 65%.
