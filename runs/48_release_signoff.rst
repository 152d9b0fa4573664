=======================================================================
Runs 48 to 50: whole sign-off and release run of 950d1a1, cut off
=======================================================================

Commit 950d1a1 holds run 45's design and flow. Two clean clones of it
were built from empty build folders on the same machine at 08:01: run 48
is ``make signoff`` in the first, and the second built its own views
with ``make views`` for the release run. Both layouts took 16 minutes
from synthesis to the views, and both final DEF files equal run 45's
byte for byte (MD5 e88ac973e1e6631d49fe463a6d0762a7), so the own checks
of run 45 (``runs/45_unit_gates_main_line.rst``) hold for them.

Both sign-off runs first started at 08:17 and stopped when the disk
filled, since the machine's 120 GB also held the build folders of earlier
runs. The release run's rtl check then ended in an error of the command
itself:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 708 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))

The old folders were removed and both runs were started again at 08:33
on the same databases. ``make signoff`` found the layout stages' inputs
unchanged, wrote the views again and ran the whole sign-off (run 49) and
the project's own checks. The release run (run 50) is
``signoff run signoff/zaurak_tpf.toml --release -j 4`` on the second
clone's database.

1. Checks reported
==================

The command prints each check's verdict line as the check ends, and its
overall verdict only once every check has ended. Both runs were cut off
at about 13:00, when their machine was shut down, while the constraint
audit was still tracing ports in its second pass (about 300 of 2,067 in
each mode), so neither gave an overall verdict, ``--record`` wrote
nothing and ``runs/signoff.csv`` still holds run 37's figures. Their
reports went with the machine. The lines below are the verdicts that
both runs had printed by then, as they were noted during the runs.

.. code-block:: text

   PASS  lock, size (67,049 of 160,000 cells), placement, design,
         structure, lvs, equiv, grid, crossings, rtl, bench (16 of 16),
         electrical (13 of 13, worst slew 287.8 ps against 320 ps at
         u_regs.g_counter[3].count_q[11]/SE), parasitics, slack (36 of
         36, fast corner hold +8.5 ps), corners, macros (23 of 23),
         coverage (3 of 3), routing, power, ir, gatesim (24 of 24),
         drc (3 of 3, 92 of 459 windows), mutants (2 of 2)
   N/A   rebuilt, frozen, antenna
   none  clocks, sdc, constrained, exceptions, goals, faults, levels
         (waiting on the constraint audit)

The lvs check has no ASAP7 device deck and traces metal and vias to the
pins. The drc check counted about 88,000 markers in 15 rules that stock
blocks break too, and none in any other rule. The own checks of
``make signoff`` come after the command and did not run.

2. DRC windows
==============

Further draws of the DRC deck ran alone (``--only drc --seed N``) on the
second clone's GDS. The draws of seeds 0, 61348, 396627, 301884, 823676,
177409, 698005 and 822287 passed, with no marker beyond the stock rules,
and together covered 367 of the 459 windows, adding 92, 78, 52, 52, 31,
31, 17 and 14 new windows in that order. Their marker counts went with
the machine. The draws are repeated on run 54's GDS in the record of
runs 54 and 55.
