=================================================================
Runs 56 to 58: make signoff and the release run of commit f9bbeed
=================================================================

Commit f9bbeed holds run 45's design and flow. Two clean clones of it
were built from empty build folders on one machine at 20:16: run 56 is
``make signoff`` in the first clone, and the second built its own
views with ``make views`` for the release run. Both layouts took 16
minutes from synthesis to the views, and both final DEF files equal
run 45's byte for byte (MD5 e88ac973e1e6631d49fe463a6d0762a7), so the
picture and the layout figures of run 45 hold for them. Run 57 is the
whole sign-off run that ``make signoff`` then made (both modes, every
group, ``-j 4 --record``), and run 58 is
``signoff run signoff/zaurak_tpf.toml --release -j 4`` on the second
clone. Both started at about 20:37 and ran side by side. The clock
trials of runs 59 to 64 and one CI run ran beside them at a lower
priority.

.. image:: 45_final.png
   :width: 480

1. Checks reported
==================

The command prints each check's verdict line as the check ends, and its
overall verdict once every check has ended. Both runs printed the same
verdicts for every check before the constraint audit, as below (run
57's times).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 558 s
   PASS  equiv        6 of 6 items passed, 1253 s
   PASS  rtl          6 of 6 items passed, 3629 s
   PASS  crossings    7 of 7 items passed, 3682 s
   PASS  coverage     3 of 3 items passed, 3737 s
   PASS  electrical   13 of 13 items passed, 4506 s
   PASS  parasitics   3 of 3 items passed, 4509 s
   PASS  slack        36 of 36 items passed, 4517 s
   PASS  corners      11 of 11 items passed, 4520 s
   PASS  bench        16 of 16 items passed, 5510 s
   PASS  power        4 of 4 items passed, 6082 s
   PASS  macros       23 of 23 items passed, 6156 s
   PASS  ir           2 of 2 items passed, 6722 s
   PASS  routing      6 of 6 items passed, 7648 s
   PASS  gatesim      24 of 24 items passed, 8155 s
   PASS  drc          3 of 3 items passed, 9262 s
   PASS  mutants      2 of 2 items passed, 9822 s
   N/A   rebuilt, frozen, antenna

The mutant check names its one survivor as before:

.. code-block:: text

   note: survivor 99 (control): rtl/tpf_regs.sv:256: u_regs.access_held stuck at 1
         in 'access_held || req_sync', in the logic of u_regs.unit_enable

2. Constraint audit
===================

The checks sdc, constrained, exceptions, clocks and goals wait on the
constraint audit, which traces each of the 2,067 ports alone in each
mode, in two passes, on one thread per mode. In run 55, alone on its
machine, the two passes ended about 2 h 3 min and 3 h 30 min into the
run. Here the audit started about 1 h 12 min into each run, and its
first pass in run 57 ended between 00:38 and 00:59 in both modes, about
4 h into the run, against 80 minutes in run 55. The table gives the ports
that each audit had traced at the times noted, from its progress file.

.. list-table:: Ports traced by the constraint audit, first pass then second pass, of 2,067
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Time
     - Run 57, func
     - Run 57, shift
     - Run 58, func
     - Run 58, shift
   * - 00:23
     - 1,226 first
     - 1,964 first
     - 1,148 first
     - 1,227 first
   * - 00:38
     - 2,006 first
     - 2,067 first
     - 1,266 first
     - 2,050 first
   * - 01:14
     - 186 second
     - 296 second
     - 0 second
     - 210 second
   * - 01:39
     - 358 second
     - 722 second
     - 272 second
     - 382 second

Neither run had reached its verdict when the work had to stop, so
``--record`` wrote nothing, ``runs/signoff.csv`` still holds run 55's
figures, and the runs were stopped with their machine. Their reports
are not kept. The release bars of run 58 were not reached either, and
no release was made.

3. Own checks
=============

The project's own checks ran on a copy of run 56's database as make
targets, beside the two sign-off runs, since ``make signoff``
runs them only after its verdict.

.. code-block:: text

   power-runs      full 101.47 mW, partial 55.06 mW, idle 34.65 mW in all    PASS
   power-ratio     FIGURE idle_power_pct 1.73, FIGURE partial_power_pct 38.95 PASS
   check-floorplan west strip logic region 66.4% above 65%                    FAIL
   gated-flops     FIGURE gated_flop_pct 99.73                                PASS
   vt-share        FIGURE slvt_pct 10.69                                      PASS
   sram-enables    FIGURE sram_idle_enables 0 in all three workloads          PASS
   reset-xcheck    0 unknown control outputs, RTL and final netlist           PASS
   clock-report    skew 76.4 / 64.0 / 64.3 ps at SS / TT / FF over 50 ps,      FAIL
                   8 pins over 60 ps at TT, worst 82.4 ps
   scan-sim        32 chains, 714 cycles, no bit wrong                        PASS
   stream-rate     gaps of 83, 49 and 25 cycles at 100 cycles of latency,      FAIL
                   183, 151 and 127 at 200

Every figure equals run 54's, as the equal databases imply. The
failures stand in ``signoff/pending`` (region_utilization, clock_skew,
clock_pin_slew and lone_stream_rate).

4. Not checked
==============

The verdicts of the sdc, constrained, exceptions, clocks, goals,
levels, faults and record checks, the overall verdicts of both runs
and the release bars were not reached. Running two whole sign-offs side
by side slowed each constraint audit more than twofold, so a whole run
and a release run do not both fit in one working day on this machine;
each must run alone. Antenna rules are not in the kit, and the lvs
check traces metal and vias to the cells' pins without a device deck.
The DRC draws of run 55 and ``make drc-windows`` were not repeated,
since the GDS equals run 54's.
