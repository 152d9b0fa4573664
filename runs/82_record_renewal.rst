==============================================
Run 82: record of run 80's figures renewed
==============================================

Run 82 renews ``runs/signoff.csv``, the main figures that the record
check of the sign-off command holds a run to, on run 80's layout (final
DEF MD5 e2dff8c54f4cb28886f27c4f8d157eb7) and the RTL of commit f54f7e1,
whose flow, constraints and RTL equal those of run 80 (commit a805d36).
Until then the file held run 55's figures, of the RTL before the repairs
and run 45's layout. Its audit rows were 14 exceptions and 952 excepted
endpoints, against 16 and 970 that run 81 measured, so the record check
would have failed on the present design.

1. Runs
=======

Table 1 lists the three ``signoff run --only`` runs of run 82. With
``--record`` a run writes the figures of the checks that it ran into the
file and keeps the other rows. A run that names record without
``--record`` compares the figures of its checks with the file.

.. table:: Table 1. The runs of run 82

   ===========  ==========================================  =============  ==========
   Run          Checks                                      Time           Priority
   ===========  ==========================================  =============  ==========
   audit        sdc, constrained, exceptions, clocks,       17:08 to       normal
                ``--record -j 5``                           21:59
   figures      bench, placement, size, corners,            19:43 to       lowest
                parasitics, slack, electrical, routing,     20:40
                power, ``--record -j 4``
   verdict      the same and record, ``-j 4``               20:40 to       lowest
                                                            21:35
   ===========  ==========================================  =============  ==========

The audit run had the machine to itself until its first census had
traced every port in both modes (17:27 to 19:38). The other two ran
beside its second census at the lowest priority, as the goals runs of
run 81 did. The second census kept run 81's pace. Thirty minutes after
the first census ended both runs had traced 233 ports of the functional
mode and 300 of the shift mode, and after 80 minutes run 82 had traced
864 and 1,007 against run 81's 824 and 967.

2. Verdicts
===========

The figures run passed its nine checks and wrote 16 figures. The
verdict run passed the same nine checks and the record check, which
found each of the 16 figures equal to its row (the bound is 2%, and 2%
of the period for a slack) and no figure missing from the file.

.. code-block:: text

   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  bench        16 of 16 items passed, 1866 s
   PASS  slack        36 of 36 items passed, 2226 s
   PASS  routing      6 of 6 items passed, 3197 s
   PASS  power        4 of 4 items passed, 3299 s
   PASS  record       17 of 17 items passed, 0 s
   setup_slack_ns  0.007532, recorded as 0.007532 (within 0.019)
   power_mw        102.01, recorded as 102.01 (within 2.04)
   synth_cells     68031, recorded as 68031 (within 1.36e+03)

The audit run passed its four checks in 4 h 51 min and wrote the four
figures of the audit, which equal run 81's. The audit itself ran from
17:27 to 21:59, 4 h 32 min, of which the first census took 2 h 11 min.
Run 81's audit began later after the run's start (29 min against 19 min)
and its first census took 2 h 30 min.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 17477 s
   PASS  clocks       16 of 16 items passed, 17479 s
   PASS  constrained  19 of 19 items passed, 17480 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  sdc          21 of 21 items passed, 17482 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=81882 exceptions=16 excepted_endpoints=970 max_delays_ns=10.952

3. Figures
==========

Table 2 gives the file's rows before and after run 82. The bench rows
keep their values, since the repairs did not move the bench's figures.

.. table:: Table 2. ``runs/signoff.csv`` before and after run 82

   ======================  ============  ============  ===============
   Figure                  Run 55        Run 82        Check
   ======================  ============  ============  ===============
   ``timed_endpoints``     81,806        81,882        constrained
   ``exceptions``          14            16            exceptions
   ``excepted_endpoints``  952           970           exceptions
   ``max_delays_ns``       10.952        10.952        exceptions
   ``setup_slack_ns``      0.015636      0.007532      slack
   ``hold_slack_ns``       0.008547      0.008611      slack
   ``period_ns``           0.952         0.952         slack
   ``synth_cells``         67,333        68,031        size
   ``cell_area_um2``       14,354.5      14,396.7      placement
   ``core_area_um2``       43,206.3      43,206.3      placement
   ``die_area_um2``        45,070.4      45,070.4      placement
   ``wire_length_um``      1,372,480     1,350,790     routing
   ``power_mw``            101.467       102.012       power
   ``bench_*`` (seven)     unchanged     unchanged     bench
   ======================  ============  ============  ===============

4. Not checked
==============

The verdict run compared the rows of the bench, layout, timing, routing
and power checks. No run compared the four rows of the audit, since that
takes another run of about five hours. They were written by the audit
run and equal run 81's figures. A whole run has not been made
(``signoff_run_time`` in ``signoff/pending``). The SRAM macros have
typical-only views, so the power figure and the clock figures at the
macros are estimates.
