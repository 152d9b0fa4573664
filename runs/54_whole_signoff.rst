=====================================================================
Runs 54 and 55: whole sign-off of run 45's design from a clean clone
=====================================================================

Run 54 is ``make signoff`` in a clean clone of commit 4d0d498, whose
design and flow are run 45's, with an empty build folder on a machine
that held no earlier results. Synthesis started at 14:39 and the layout
reached its views 16 minutes later. Its final DEF equals run 45's byte
for byte (MD5 e88ac973e1e6631d49fe463a6d0762a7), as runs 48 and 50 did,
so its figures are run 45's. Run 55 is the whole sign-off run that
``make signoff`` then made, in both modes and every group, with
``-j 4 --record``. It started at 14:55 and took 12,718 s, most of it in
the constraint audit, which started 43 minutes into the run and traced
each of the 2,067 ports alone in each mode, in two passes that ended
about 2 h 3 min and 3 h 30 min into the run. No other whole sign-off ran
beside it. Draws of the DRC deck alone and the project's own checks on
a copy of the database ran beside it at a lower priority. The picture
of run 45's final layout shows this layout too.

.. image:: 45_final.png
   :width: 480

1. Verdict
==========

The verdict was ``SIGNOFF FAIL``. The clocks check passed every item
that it measured and failed only on the pending list, and every other
check passed or had nothing to judge. The row
``zaurak_tpf:clocks`` stood for clock pin slew, which the check measures
at the 18,237 register clock pins, and none of them is over the limit.

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 12706 s
           fail pending/*: nothing fails under the pending row zaurak_tpf:clocks: remove the row
   SIGNOFF FAIL zaurak_tpf (not signed off): 27 passed; failed: clocks;
           not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 checks that passed are lock, design, bench (16 of 16), coverage,
mutants, gatesim (24 of 24), size, equiv, rtl, structure, crossings,
placement, macros (23 of 23), grid, routing, power, ir, lvs, corners,
parasitics, slack (36 of 36), electrical (13 of 13), sdc, constrained,
exceptions, goals and drc. The clock pin slew that the row described is
at the clock gates and macro clock pins, which the project's clock report
measures, so the row moved to the project's own key ``clock_pin_slew``
in commit c0a9d99. The sign-off run has not been repeated with the
changed list, so no whole run has yet given ``SIGNOFF PASS``.

The run's main figures are below, from its ``report.json``. They are
written to ``runs/signoff.csv`` by ``--record``.

.. code-block:: text

   setup/func/SS       +15.6 ps   u_rowcache.slot_head to u_rowcache.fill_owner_same
   hold/func/FF        +8.5 ps    u_axi.g_refill[7].slot_data_q[9] to u_fillpipe.stage1_data[305]/SI
   hold/func/SS, TT    +20.4, +14.3 ps
   setup/shift/SS      +823.9 ps
   slew/func/SS        287.8 ps against 320 ps at u_regs.g_counter[3].count_q[11]/SE
   capacitance         13.9 fF against 23.0 fF (FF)
   clock slew TT       48.3 ps against 60 ps at the register clock pins
   port skew clk       29.9 ps against 47.6 ps (SS)
   clock_skew_ns       0.0576, clock_latency_ns 0.4632 (figures, no limit)
   ir drop             VDD 1.393%, VSS 1.143% against 2.4% at full load
   drc                 0 markers beyond the stock rules, 88,263 in 15 stock rules
   cells               67,049 logic cells, 92,464 placed, 14,354.5 um2
   power, full load    101.47 mW (macros 66.97 mW)
   coverage            lines 99.86%, branches 99.82%
   mutants             100% of all, 95% of control (survivor 99)

2. Own checks
=============

The project's own checks ran twice on this database and gave the same
figures: in the own-check phase of ``make signoff`` after the command
(its power runs took 2,710 s, the other checks under a minute), and one
make target at a time on a copy of the database at commit b62d48d, whose
scripts are 4d0d498's. ``make signoff`` ended with the summary line
below and exit status 1.

.. code-block:: text

   sign_off: 7 passed, 4 failed (signoff floorplan clock_report stream_rate)

The own checks gave these results.

.. code-block:: text

   power-runs      full 101.47 mW, partial 55.06 mW, idle 34.65 mW in all    PASS
   power-ratio     FIGURE idle_power_pct 1.73, FIGURE partial_power_pct 38.95 PASS
   check-floorplan west strip logic region 66.4% above 65%                    FAIL
   gated-flops     FIGURE gated_flop_pct 99.73                                PASS
   vt-share        FIGURE slvt_pct 10.69                                      PASS
   sram-enables    FIGURE sram_idle_enables 0 in all three workloads          PASS
   reset-xcheck    0 unknown control outputs, RTL and final netlist           PASS
   clock-report    skew 64.0 ps TT over 50 ps; 8 pins over 60 ps at TT,        FAIL
                   worst 82.4 ps at u_rowcache.g_way[0].u_tag.u_gate.u_icg/CLK
   scan-sim        32 chains, 714 cycles, no bit wrong                        PASS
   stream-rate     gaps of 83, 49 and 25 cycles at 100 cycles of latency,      FAIL
                   183, 151 and 127 at 200

Each failure stands in ``signoff/pending`` (region_utilization,
clock_skew, clock_pin_slew and lone_stream_rate).

3. DRC windows
==============

The drc check of run 55 ran the deck on 92 of the die's 459 windows,
favouring windows with many wires. Thirty-seven further draws ran with
``--only drc --seed N -j 4`` on run 54's GDS. The windows of each draw
were read back from its window files by their place on the die's grid of
27 by 17 windows, with a scratch script outside the project. Every draw
passed, with no marker beyond the rules that stock blocks break too. The
table below gives each draw in the order run, the windows that it added,
the windows covered so far, its markers in the stock rules, its time
and its markers in other rules.

.. table:: DRC draws on run 54's GDS

   ============  ======  ========  ==============  ==========  ========
   Seed          New     Covered   Stock markers   Time (s)    Beyond
   ============  ======  ========  ==============  ==========  ========
   0 (run 55)    92      92        88,263          in run 55   0
   61348         78      170       85,548          738         0
   396627        53      223       88,210          772         0
   301884        53      276       83,777          776         0
   823676        33      309       84,019          775         0
   177409        31      340       83,395          791         0
   698005        18      358       85,124          812         0
   822287        15      373       86,383          826         0
   14775         9       382       84,245          858         0
   895488        14      396       86,625          830         0
   42930         13      409       86,751          818         0
   116125        15      424       82,325          654         0
   209729        11      435       85,061          696         0
   500001        3       438       87,015          694         0
   526926        2       440       88,106          740         0
   335004        1       441       85,368          759         0
   124907        1       442       86,290          771         0
   536686        0       442       86,057          749         0
   997555        0       442       86,563          786         0
   678637        1       443       88,510          765         0
   901776        1       444       87,008          896         0
   999242        0       444       84,547          929         0
   107623        1       445       86,697          946         0
   927067        0       445       86,892          1014        0
   938274        0       445       86,741          981         0
   234131        1       446       85,640          1014        0
   630227        0       446       89,636          917         0
   583595        0       446       83,808          906         0
   651674        0       446       86,146          954         0
   441047        1       447       85,698          1086        0
   821427        1       448       84,619          1140        0
   600382        0       448       85,677          1119        0
   574422        1       449       82,855          995         0
   883323        0       449       87,500          951         0
   766026        0       449       87,720          975         0
   814296        0       449       87,347          828         0
   805428        0       449       85,587          814         0
   514751        2       451       85,584          783         0
   ============  ======  ========  ==============  ==========  ========

The last twenty draws added 0 to 2 windows each, and 8 windows were
never drawn: (0,10), (5,5), (6,0), (14,2), (14,4), (15,3), (23,5) and
(26,15), counted from the die's south-west corner, most of them over
the row-data and chunk macros, where only the grid and the fill bus have
wires. No setting of the command names a window, so the project's
``make drc-windows`` runs the kit's deck on them, and on the five windows
that the last draws reached, (5,6), (14,6), (15,2), (19,4) and (24,5).
Each window is clipped with a 1 um halo and flattened, and only markers
that touch the window are judged. It found markers in the stock rules
alone.

.. code-block:: text

   window ( 0,10)  markers 612  LIG.S.4-5=5 M1.S.2=4 M4.S.5=12 M5.S.5=12 V2.M3.AUX.2=74 ...
   window ( 5, 5)  markers 494  M5.S.5=4 V4.M5.AUX.2=208 V5.M6.AUX.2=110 V6.M7.AUX.2=88 V7.M8.AUX.2=84
   window (14, 4)  markers 751  M5.S.5=6 V4.M5.AUX.2=208 V5.M6.AUX.2=145 V6.M7.AUX.2=112 V7.M8.AUX.2=280
   window (26,15)  markers 333  V4.M5.AUX.2=104 V5.M6.AUX.2=12 V6.M7.AUX.2=70 V7.M8.AUX.2=147
   DRC WINDOWS PASS: 13 windows, 7941 markers, all in stock rules (121 s)

Its fault target (``make drc-windows-fault``) fails on a generated GDS
with an M2 spacing and an M3 width fault, on a window off the die and on
a deck that does not run. Its stock rule list is the 15 rules in which
the command's draws counted markers on this GDS. The kit's latch-up rule
(ACTIVE.LUP.1) looks 30 um for a tap, beyond the halo, so that rule can
mark a cut edge in a window with cells, and the M2 spacing rules of the
deck skip markers on edges of 36 nm or less. Every window of the die has
thus had the kit's deck run on it once, 451 of them by the sign-off
command and 8 by the project's check alone, which ``signoff/pending``
keeps open as a fault of the command's draw (``drc_all_windows``).

4. Not checked
==============

The release run (``signoff run signoff/zaurak_tpf.toml --release``) was
not made on this database, since a whole run takes about 3.5 hours and
only one runs at a time. A run of the clocks check alone with the
changed pending list (``--only clocks``) was started on a copy of the
database, and stopped once it was seen to run the constraint audit
again, about 3 hours, so the clocks check has no verdict with that list. Antenna rules are not in the kit, and the lvs
check traces metal and vias to the pins without extracting devices. The
SRAM macros have typical-only timing and power views, so the slack, power
and IR figures that rest on them are estimates.
