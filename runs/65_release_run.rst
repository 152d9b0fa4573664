=================================================
Runs 65 and 66: the release run of commit 88bd36d
=================================================

Commit 88bd36d holds run 45's design and flow. Run 65 is ``make views``
in a clean clone of it with an empty build folder, from 02:21 to 02:39:
synthesis, every layout stage and the hand-off views in 17 minutes. Its
final DEF equals run 45's byte for byte (MD5
e88ac973e1e6631d49fe463a6d0762a7), as those of runs 54 and 56 did, so
the picture and the layout figures of run 45 hold for it. Run 66 is
``signoff run signoff/zaurak_tpf.toml --release -j 4`` on that clone,
both modes and every group under the release bars, from 02:39. No other
whole sign-off ran beside it. The layout trials of runs 67 to 71 and
the project's own checks on run 69 ran beside it at a lower priority, on
four threads at a time.

.. image:: 45_final.png
   :width: 480

1. Verdict
==========

Run 66 has no verdict. Every check outside the constraint audit passed,
with the same timing figures as run 55, and the audit was still in its
second pass at 07:03, 4 h 24 min into the run, when this record was
written. The run was stopped after that, at the end of its working
window. The checks that wait on the audit (sdc,
constrained, exceptions, clocks and goals) and the record check did not
report. The command prints each check's line as the check ends:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 455 s
   PASS  equiv        6 of 6 items passed, 981 s
   PASS  crossings    7 of 7 items passed, 1399 s
   PASS  electrical   13 of 13 items passed, 2598 s
   PASS  parasitics   3 of 3 items passed, 2601 s
   PASS  slack        36 of 36 items passed, 2608 s
   PASS  corners      11 of 11 items passed, 2611 s
   PASS  rtl          6 of 6 items passed, 3874 s
   PASS  coverage     3 of 3 items passed, 4033 s
   PASS  power        4 of 4 items passed, 4425 s
   PASS  routing      6 of 6 items passed, 7066 s
   PASS  ir           2 of 2 items passed, 7196 s
   PASS  bench        16 of 16 items passed, 7223 s
   PASS  macros       23 of 23 items passed, 7404 s
   PASS  gatesim      24 of 24 items passed, 8973 s
   PASS  drc          3 of 3 items passed, 9522 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 10068 s
           note: survivor 99 (control): rtl/tpf_regs.sv:256: u_regs.access_held stuck at 1
                 in 'access_held || req_sync', in the logic of u_regs.unit_enable

2. Figures and constraint audit
===============================

Sign-off timing of run 66 read from its timing reports, with the same
figures as run 55 (``runs/54_whole_signoff.rst``), is given below.

.. code-block:: text

   setup/func/SS       +15.6 ps
   setup/func/TT, FF   +159.0, +219.4 ps
   hold/func/FF        +8.5 ps    u_axi.g_refill[7].slot_data_q[9] to u_fillpipe.stage1_data[305]
   hold/func/SS, TT    +20.4, +14.3 ps
   setup/shift/SS      +823.9 ps

The constraint audit traces each of the 2,067 ports alone in each mode,
in two passes, on one thread per mode. It started 43 minutes into the
run, as in run 55, and its first pass ended at about 06:15 in the shift
mode and 06:35 in the functional mode, about 2 h 50 min later, against
80 minutes in run 55. The layout trials of runs 67 to 71 and the power
runs on run 69 ran beside it until 05:03, on four threads each at a lower
priority. After 05:03 the machine ran nothing else, and the second pass
traced about 9 ports a minute in the shift mode, against about 24 in run
55 (2,067 ports in about 87 minutes). The table gives the ports that the
second pass had traced.

.. list-table:: Ports traced by the second pass of run 66's constraint audit, of 2,067
   :header-rows: 1
   :widths: 20 40 40

   * - Time
     - Functional mode
     - Shift mode
   * - 06:53
     - 229
     - 339
   * - 07:03
     - 272
     - 425

3. Own checks and make signoff
==============================

The project's own checks did not run again on this database. Run 56,
whose final DEF is the same, gave their figures with the scripts of
commit f9bbeed, which are those of commit 88bd36d: 99.73% of the flops
gated, 10.69% SLVT cells, no SRAM enabled without an access, no unknown
control output after reset, all 32 scan chains shifted without a wrong
bit, and standard-cell power of 1.73% (idle) and 38.95% (partial load)
of full load. The floorplan check, the clock report and the lone-stream
rate failed on their pending rows: the west strip's logic region at
66.4%, clock skew of 76.4, 64.0 and 64.3 ps at the slow, typical and
fast corners with 8 clock pins over 60 ps at the typical corner (82.4 ps),
and the stream gaps of the pending row.

``make signoff`` did not run on this commit. One whole sign-off run
takes about three and a half hours alone, and two side by side did not
end within a working window (runs 57 and 58), so only the release run
was made.

4. Not checked
==============

The constraint audit and the checks that wait on it did not end, so
no verdict and no figure of them is recorded for run 66, and the release
has not been made. ``runs/signoff.csv`` still holds run 55's figures.
``make signoff`` did not run on this commit, and the project's own checks
did not run again on its database. The DRC check ran on 92 of the die's
459 windows, as in every run before it (the ``drc_all_windows`` row).
