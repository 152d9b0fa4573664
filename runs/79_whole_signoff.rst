=============================================
Run 79: make signoff of commit b1bad13
=============================================

Commit b1bad13 holds the repaired RTL, the 50 um bump array and the flow
of run 78. ``make signoff`` ran in a clean clone of it from 04:57, with
the build folder of run 78. Synthesis wrote the same netlist again, so
every layout stage found its inputs unchanged and kept run 78's layout
(final DEF MD5 6897d1c1a38b0f1f7bfb0467acc58f75). The whole sign-off run
started at 04:59 in both modes and every group, with ``-j 5 --record``.
Beside it ran the power reports of run 78, the ECO trial of run 80 and
the checks of run 80 (``runs/80_late_clock_gates.rst``), each at a lower
priority, and from 09:32 the CI of commit 5721587. The audit's processes
kept a core each throughout, so how much these slowed it is not known.

1. Verdict
==========

Run 79 has no verdict. Every check outside the constraint audit passed
(23 checks, and three with nothing to judge). The audit had finished its
first census and was in its second when the run was stopped at the end of
its working window, at 10:07, so the checks that wait on it (sdc,
constrained, exceptions, clocks, goals) and the record check did not
report, and ``--record`` wrote nothing. The lines of the checks that
ended read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 449 s
   PASS  crossings    7 of 7 items passed, 2156 s
   PASS  equiv        6 of 6 items passed, 3142 s
   PASS  rtl          6 of 6 items passed, 4521 s
   PASS  parasitics   3 of 3 items passed, 5182 s
   PASS  electrical   13 of 13 items passed, 5182 s
   PASS  slack        36 of 36 items passed, 5189 s
   PASS  corners      11 of 11 items passed, 5191 s
   PASS  bench        16 of 16 items passed, 6523 s
   PASS  routing      6 of 6 items passed, 6783 s
   PASS  macros       23 of 23 items passed, 6868 s
   PASS  coverage     3 of 3 items passed, 6870 s
   PASS  power        4 of 4 items passed, 7174 s
   PASS  ir           2 of 2 items passed, 7614 s
   PASS  gatesim      24 of 24 items passed, 7797 s
   PASS  drc          3 of 3 items passed, 8317 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 88346 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8632 s
           note: survivor 99 (control): rtl/tpf_regs.sv:256: u_regs.access_held stuck at 1

2. Figures
==========

The timing reports of the run give the slack below, equal to the
``--only`` checks on run 78.

.. code-block:: text

   setup/func/SS       +2.3 ps    u_fillpipe.stage1_data[131] to u_fillpipe.stage2_data[131]
   setup/func/TT, FF   +157.0, +230.9 ps
   hold/func/FF        +8.6 ps
   hold/func/SS, TT    +25.3, +16.9 ps
   setup/shift/SS      +736.0 ps

3. Constraint audit
===================

The constraint audit started at 06:25, after the timing checks, with one
process for each mode. Its script, which the command writes into its
build folder, traces every port in two censuses, one before and one
after the timing exceptions are replayed. The census before the
exceptions began at about 06:45, had traced 1,008 of the 2,067 timed
ports (of 2,141) by 08:03 and every one by 08:51. That is about 17 ports a
minute in each mode, as in run 73, against 24 in run 55.

The second census began at about 08:51. It had written rows for 192
ports of the functional mode and 216 of the shift mode by 09:20, and 407
and 387 by 10:07, about 5 ports a minute, so it would have needed about
five hours more. The audit would thus have taken about eight hours and
the whole run about nine and a half, which ``signoff/pending`` records as
``signoff_run_time``.

4. Own checks
=============

The own checks of ``make signoff`` come after the command and did not
run. The same checks on run 78's final netlist and DEF, made earlier with
the scripts of this commit, gave the figures in ``runs/74_repairs_bump_array.rst``: every
one passes but the clock report, the floorplan check (west strip logic
region and its north part at 66.2%) and the four-state reset simulation
of the netlist (``scan_out[17]`` and ``scan_out[21]`` unknown).

5. Not checked
==============

The constraint audit and the checks that wait on it did not report, so
the port budgets, the skew at the port registers, the unconstrained
endpoints and the exceptions of this layout have no verdict. Run 55, on
the RTL before the repairs, is the last whole run in which they passed.
The drc check ran its deck on 92 of the 459 windows. The SRAM macros have
typical-only timing and power views, so the slack, power and IR figures
that rest on them are estimates.
