=================================================================
Runs 42 to 46: unit gates on the main line and their sign-off run
=================================================================

Commits 05c2a4f and 9d61137 put run 35's design on the main line: the
row-cache, issue and AXI unit gates open only for work present in the
unit, and the four pair channels are held to 40% of their sites in
global placement (``runs/35_unit_gates_channel_density.rst``). The
sign-off command's bench, coverage and mutant checks ran on 9d61137
before any layout: bench 16 of 16 items and coverage 3 of 3 passed. The
first mutant run stopped with an error of the command itself, and a
second run of the same check passed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1966 s
           error run: the bench did not start: prlimit: failed to execute
           .../mutants/bench0/test=partial.sh: Text file busy
   PASS  mutants      2 of 2 items passed, 1011 s
           note: survivor 99 (control): rtl/tpf_regs.sv:256: u_regs.access_held
           stuck at 1 in 'access_held || req_sync', in the logic of u_regs.unit_enable

The surviving control mutant holds the register unit's clock gate open,
which no port shows. It is listed in section 5.

1. Run 42 and the detoured ECO net
==================================

Run 42 is ``make signoff`` in a clean clone of 9d61137. Its layout gave
run 35's figures up to detailed routing, and the ECO stage of commit
c01a9f8 used all six of its rounds and left one input over its slew
limit:

.. code-block:: text

   ECO round 5: slow setup -118.4 ps, fast hold 9.4 ps, 1 pins over slew
   ECO round 6: slow setup -90.4 ps, fast hold 10.0 ps, 1 pins over slew

   Pin                                    Limit    Slew   Slack
   load_half42850/A                      320.00  549.47 -229.47 (VIOLATED)

``load_half42850`` stands 8.6 um east of its driver ``load_half45126``,
with the chunk macro of stream 3 between them, and its net was routed
over 317 um, north to the die edge and west to x = 82 um and back. Both
cells are buffers that the ECO stage had put half way along earlier
slow nets. Each round found the new net slow and put another buffer
half way between its pins, which the router then detoured again. The
sign-off run was stopped after 21 minutes, before it reported.

2. Fix and run 44
=================

Commit 95028ff measures each slow load's routed wire against its pins'
span. A wire longer than three times the span plus 20 um is a detour, so
the net gets no buffer. Its load pin is disconnected and connected again
instead, so that the incremental global route gives it a new route and
the detailed router wires it anew. Run 44 is that ECO stage on run 42's
routed design.

=================================  ==================  ==================
Figure                             Run 42              Run 44
=================================  ==================  ==================
ECO rounds                         6 (limit)           4
Nets routed again as detours       none                1 (round 4)
Final setup / hold ps              +5.8 / +9.6         +4.1 / +10.1
Final pins over slew limit         1 (549.5 ps)        0
Final instances                    100,723             100,681
=================================  ==================  ==================

3. Run 45
=========

Run 45 is the layout that ``make signoff`` built in a clean clone of
95028ff with an empty build folder, from synthesis to the views, in 15
minutes. Its final database equals run 44's. The stages read:

==================  ========  ========  ==========  ==========  =========
Stage               Setup ps  Hold ps   Overflow    Instances   Area um2
==================  ========  ========  ==========  ==========  =========
Placement           -122.4    -21.2     not read    89,338      13,310
Clock tree          +11.3     +10.0     not read    94,720      14,175
Global route        -98.7     -7.1      643         98,848      14,486
Detailed route      -39.2     -0.0      643         98,848      14,486
ECO (4 rounds)      +4.1      +10.1     0 markers   100,681     14,594
Final               +4.1      +10.1     0 markers   100,681     14,594
==================  ========  ========  ==========  ==========  =========

The routed design misses setup at the tag macros' address inputs. The
path from the reset synchronizer carries 16 hold buffers for the macros'
50 ps hold time, and the tag macros are clocked 56 ps before the
synchronizer:

.. code-block:: text

   Startpoint: u_rst_sync.g_third.late$_DFF_P_
   Endpoint: u_rowcache.g_way[1].u_tag.u_macro
                          520.16  520.16   clock network delay (propagated)
                          463.87 1415.87   clock network delay (propagated)
                                  -39.23   slack (VIOLATED)

The ECO stage repairs it, and both flow figures stand in
``signoff/pending`` (flow_setup_slack and flow_hold_slack).

The 100,681 instances, counted by ``scripts/instance_count.py`` from
their names (115,828 fillers and decaps apart):

==================================  ========
Origin                              Run 45
==================================  ========
Synthesized (18,237 scan flops)     65,684
Hold buffers                        7,490
Setup repair, rebuffering           10,617
Setup repair, logic rebuilt         1,556
Slew and load repair                2,907
Port buffers                        2,067
Clock tree                          1,483
Taps and row ends                   8,217
Tie cells                           660
Total                               100,681
==================================  ========

The project's own checks ran on a copy of run 45's database, one make
target at a time:

.. code-block:: text

   check-floorplan  west_logic 66.4% of 4,957 um2 free, above 65.0%          FAIL
   clock-report     skew 76.4 ps SS, 64.0 TT, 64.3 FF; 8 pins over 60 ps at   FAIL
                    TT, worst 82.4 ps at u_rowcache.g_way[0].u_tag.u_gate;
                    insertion 527.2 ps at SS
   gated-flops      FIGURE gated_flop_pct 99.73                               PASS
   vt-share         FIGURE slvt_pct 10.69                                     PASS
   sram-enables     FIGURE sram_idle_enables 0 in all three workloads         PASS
   reset-xcheck     RTL and final netlist                                     PASS
   scan-sim         32 chains, 714 cycles                                     PASS
   check-views      LEF, Liberty, netlist proved equal to RTL                 PASS
   stream-rate      gaps 83, 49, 25 at 100 cycles; 183, 151, 127 at 200       FAIL

.. image:: 45_final.png
   :width: 480

.. image:: 45_congestion.png
   :width: 480

4. Run 46
=========

Run 46 is the whole sign-off run of ``make signoff`` on run 45, started
at 02:50 with ``-j 4 --record``. It was stopped after 4 h 50 min, at the
end of its working window, with no verdict. The constraint audit, which
traces each of the 2,067 ports alone in each mode on one thread, had
finished its first pass over the ports in both modes after 2 h 30 min
and was about 100 ports into the second, at about 3 s a port. Run 37's
whole run took 3 h 38 min. The command reports its checks at the end,
so none of them gave a verdict, and ``runs/signoff.csv`` keeps run 37's
figures.

The timing reports that the run wrote before it was stopped give the
worst paths below, at each corner with its 5% OCV. They are excerpts of
reports, not the slack check's verdict.

.. code-block:: text

   mode   corner  setup ps  hold ps   worst slew against 320 ps
   func   SS      +15.6     +20.4     287.8 ps (u_regs.g_counter[3].count_q[11]/SE)
   func   TT      +159.0    +14.3     265.4 ps
   func   FF      +219.4    +8.5      260.6 ps
   shift  SS      +823.9    +20.4     287.8 ps
   shift  TT      +870.4    +14.3     265.4 ps
   shift  FF      +892.1    +8.5      260.6 ps

The bench, coverage and mutant checks of the command ran alone on commit
9d61137, whose RTL is 95028ff's, as section 1 gives.

5. Not checked and known weaknesses
===================================

Run 45 has no sign-off verdict. Its static IR drop, DRC deck, LVS,
antenna, port skew, crossings, constraint audit and the command's own
clock check were not reported. The own checks above and the figures of
runs 42 to 45 stand in the meantime.

Control mutant 99 survives, and the mutant check passes with it. With
``u_regs.access_held`` stuck at 1 the register unit's clock gate never
closes, and every register on that clock then loads the value it
already holds, so the mutant changes power and no port. A two-copy
comparison of ``tpf_regs`` against the mutant, with the clock gates as
ideal enables and ``scan_en`` low, proved every output equal in every
cycle after the first reset cycle; it ran on a scratch copy and is not
part of the project. The sign-off command's own proof of this mutant
ended without a result within its time limit, so the command counts it
as a survivor. The bench cannot reach inside the block, so no bench run
can kill it. A gated clock that stays active while its unit is idle is
seen only in the idle and partial power figures.
