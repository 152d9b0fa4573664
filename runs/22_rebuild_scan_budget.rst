=================================================
Run 22: rebuild under the scan port budget
=================================================

The functional SDC gained a nominal 100 ps budget on the scan ports after
run 18, which left one scan input path short in the sign-off's timing (run
21). Run 22 rebuilt the block with make from synthesis under the committed
constraints, with no other change, at four threads.

1. Figures
==========

The table gives the stages of run 22, setup at the slow corner and hold at
the fast one, as the flow reads them (wires estimated up to global routing,
extracted from detailed routing on).

================  ========  =========  ===================
Stage             WNS (ps)  Hold (ps)  Other
================  ========  =========  ===================
Placed            -160.7    -10.5
Clock tree        -0.3      9.3
Global route      -310.0    -42.5      797 edges
Detailed route    -101.2    -13.0      0 markers
ECO, 4 rounds     -1.6      10.1       0 markers
================  ========  =========  ===================

The final database has 107,114 instances, 15,249 um2 of standard cells and
a total utilization of 69.3%. The flow took about 31 minutes, 21 of them in
the ECO stage, whose rounds read -61.6 and -69.2 ps before the last.

2. Sign-off timing
==================

The sign-off command's slack and electrical checks ran on the final
database of run 22 with ``--record``, which wrote ``runs/signoff.csv``.
Setup and hold are met at every corner in both modes; slew is still open.

.. code-block:: text

   figures: period_ns=0.952 setup_slack_ns=0.003967 hold_slack_ns=0.001375
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1610 pins over; worst u_rowcache.ev_data[96]$_DFFE_PP_/SE 0.6907 ns (at most 0.32)
         fail slew/func/TT: 496 pins over; worst load_slew53376/A 0.5745 ns (at most 0.32)

================  ============  ============
Figure            Run 18        Run 22
================  ============  ============
Setup slack (ps)  -18.8         +3.97
Hold slack (ps)   +4.0          +1.4
Slew, pins (SS)   1,067         1,610
================  ============  ============

Run 18's setup figure is under the committed constraints (run 21). The
power, IR, DRC and the other checks were not run on this database; its own
checks (scan shift, reset, SRAM enables) were not repeated either.
