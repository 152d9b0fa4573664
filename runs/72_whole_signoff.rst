===================================================
Runs 72 and 73: make signoff of commit fb78398
===================================================

Commit fb78398 holds the flow of run 69, whose ECO stage balances the
routed clock tree on its extracted wires. Run 72 is the layout that
``make signoff`` built in a clean clone of it with an empty build
folder: synthesis wrote the netlist at 08:25 and the views were written
at 08:38. Its final DEF equals run 69's byte for byte (MD5
ecafacf9e98e89ece4541131eb059325), so the picture of run 69 shows this
layout. Run 73 is the whole sign-off run that ``make signoff`` then
made, in both modes and every group, with ``-j 4 --record``, from 08:38.
Nothing else ran on the machine beside it.

.. image:: 69_final.png
   :width: 480

1. Verdict
==========

Run 73 has no verdict yet. Every check outside the constraint audit
passed (23 checks), and the audit had traced all 2,067 ports of both
modes in its second pass by 13:12, but had not reported at 14:07, 5 h
29 min into the run, when this record was written. The run was stopped
at the end of its working window, so the checks that wait on the audit
(sdc, constrained, exceptions, clocks and goals) and the record check
did not report, and ``--record`` wrote nothing. The lines of the checks
that ended read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 429 s
   PASS  crossings    7 of 7 items passed, 827 s
   PASS  equiv        6 of 6 items passed, 2194 s
   PASS  rtl          6 of 6 items passed, 4539 s
   PASS  bench        16 of 16 items passed, 4634 s
   PASS  electrical   13 of 13 items passed, 5211 s
   PASS  parasitics   3 of 3 items passed, 5218 s
   PASS  slack        36 of 36 items passed, 5222 s
   PASS  corners      11 of 11 items passed, 5226 s
   PASS  coverage     3 of 3 items passed, 5966 s
   PASS  power        4 of 4 items passed, 6059 s
   PASS  macros       23 of 23 items passed, 6146 s
   PASS  ir           2 of 2 items passed, 6558 s
   PASS  routing      6 of 6 items passed, 7474 s
   PASS  gatesim      24 of 24 items passed, 8358 s
   PASS  drc          3 of 3 items passed, 9360 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 9847 s
           note: survivor 99 (control): rtl/tpf_regs.sv:256: u_regs.access_held stuck at 1

2. Figures
==========

Sign-off timing of run 73, read from its timing reports, is given
below. Setup at the slow corner is 7.9 ps lower than run 55's, on an
input port path, since the clock balance moves the port registers'
clock arrival.

.. code-block:: text

   setup/func/SS       +7.7 ps    axi_rdata[27] to u_axi.r_data_q[27]
   setup/func/TT, FF   +153.1, +217.6 ps
   hold/func/FF        +9.1 ps    u_axi.w_data_q[11] to u_axi.w_data_q[204]
   hold/func/SS, TT    +20.1, +14.1 ps
   setup/shift/SS      +823.4 ps

3. Constraint audit
===================

The constraint audit traces each of the 2,067 ports alone in each mode,
in two passes, on one thread per mode. It started at 10:05, 1 h 27 min
into the run (43 minutes in run 55), and its first pass ended at about
10:47. The second pass traced about 17 ports a minute in each mode and
had traced every port by 13:12. The audit processes were still running
at 14:07.

.. list-table:: Ports traced by the second pass of run 73's constraint audit, of 2,067
   :header-rows: 1
   :widths: 20 40 40

   * - Time
     - Functional mode
     - Shift mode
   * - 11:11
     - 344
     - 387
   * - 11:47
     - 957
     - 997

4. Own checks
=============

The own checks of ``make signoff`` come after the command and did not
run. Run 69, whose final DEF is the same, gave their figures
(``runs/67_clock_balance_eco.rst``): all pass but the floorplan check
(west strip logic region 66.4%, its north part 65.1%).

5. Instances
============

The final database holds 100,785 instances, against about 80,000 in
the requirements. They are split below by the names that each step
gives its cells (``scripts/instance_count.py`` on run 72's final DEF).
The ten clock balance buffers of the ECO stage count with the clock
tree.

.. code-block:: text

   origin                          instances
   synthesized                         65670
   hold buffers                         7659
   setup repair, rebuffering           10539
   setup repair, logic rebuilt          1556
   slew and load repair                 2924
   port buffers                         2067
   clock tree                           1493
   taps and row ends                    8217
   tie cells                             660
   total                              100785
   scan flops among synthesized        18237
   macros                                 24
   fillers and decaps                 115762

Against run 45's 100,681, the hold buffers rise by 169, the slew and
load buffers by 17 and the clock tree by the 10 balance buffers, while
setup rebuffering falls by 78 and 14 fewer cells keep a synthesized
name. The ECO stage places its hold and slew buffers afresh after the
clock balance, which accounts for most of the change.

6. Not checked
==============

The constraint audit's report, the five checks that wait on it, the
record and the own checks of ``make signoff`` did not run to their end,
so there is no verdict, ``runs/signoff.csv`` still holds run 55's
figures, and the release has not been made.
