====================================================
Runs 31 to 34: clock gate leaves and the west strip
====================================================

Run 28 was rebuilt on a new machine from its commit and gave the same
figures (100,629 instances, +26.5 ps setup and +10.0 ps hold after the
ECO stage), so its databases stand for run 28 below.

1. Cause of the slow gate clock pins
====================================

The clock report of run 28's final layout finds 56 clock pins over 60 ps
at the typical corner, all of them clock gate pins. A clock gate pin
loads its leaf far more than a flop does (Liberty at TT):

=========================================  ==========
Clock pin                                  Load fF
=========================================  ==========
DFFHQNx1, SDFHx1 (CLK)                     0.47
ICGx1 to ICGx5 (CLK)                       2.19
ICGx5p33DC to ICGx8DC (CLK)                5.94
=========================================  ==========

The tree builder fills a leaf up to 16 sinks whatever they load, and its
slew aim holds at register pins only. On run 28's routed wires at TT, the
leaf ``clkbuf_leaf_17__019976_`` (one BUFx12) drove 14 register-level
gates, each at about 65 ps although most stood within 15 um of it, and
the leaf ``clkbuf_leaf_51__019976_`` drove the four tag macro gates from
44 to 75 um away, the farthest at 102.7 ps. The tree builder sizes the
gates themselves for their own trees, which takes 125 of the 1,476 gates
to the DC cells.

2. Trials on the tree
=====================

Each trial built the tree alone on run 28's placement and was read at the
slow corner on estimated wires. Gate pins counts the 1,476 clock gate
pins over 45 and 60 ps. The builder's latency is its own report, and the
timer's latency is the arrival at the register clock pins with the 5%
derate, as the timer reads it after legalization.

=================================================  =========  =========  ========  ==============  ==============
Tree                                               Pins > 45  Pins > 60  Worst ps  Builder ps      Timer ps
=================================================  =========  =========  ========  ==============  ==============
Run 28: BUFx12                                     417        216        115.8     428.8 to 473.3  450.2 to 530.8
BUFx12, BUFx16f and BUFx24 (run 31)                37         3          71.0      479.1 to 513.2  503.1 to 581.7
BUFx12 and BUFx16f                                 27         3          87.0      446.7 to 482.2  469.0 to 549.6
BUFx4 to BUFx24, six sizes                         207        30         78.2      not read        not read
BUFx12, new cells at 10% of their load limit       59         13         76.6      495.8 to 534.7  not read
Three sizes, no skew on purpose (limit 0)          239        24         76.6      not read        420.6 to 489.0
Three sizes, leaves within 20 um                   50         13         70.3      489.9 to 524.9  514.3 to 592.3
Two sizes, leaves within 20 um                     117        11         69.0      469.2 to 494.7  492.6 to 568.2
Three sizes, leaves of 12                          26         4          81.3      475.4 to 511.4  499.2 to 579.9
Three sizes, 40 um between tree cells              23         5          60.7      641.3 to 676.1  not read
Three sizes, 60 um between tree cells              8          3          63.2      538.0 to 572.3  not read
Gates named as leaves of the tree                  1,468      1,467      8,140     849 to 3,785    not read
Run 28's tree, leaves of slow gates made BUFx24    157        18         99.8      428.8 to 473.3  425.7 to 520.5
Three sizes, a buffer at gates over 35 um away     18         0          54.2      479.1 to 513.2  503.1 to 650.5
Two sizes, a buffer at gates over 35 um away       3          0          46.4      446.7 to 482.2  467.1 to 619.4
Two sizes, gates over 30 um away moved to 20 um    6          0          57.5      446.7 to 482.2  454.6 to 555.7
Two sizes, gates over 35 um away moved to 28 um    17         2          61.1      446.7 to 482.2  458.7 to 549.4
Three sizes, gates over 30 um away moved to 20 um  19         0          51.7      479.1 to 513.2  480.2 to 605.9
Two sizes, gates moved, tree built again           39         25         153.8     456.8 to 479.7  479.5 to 707.4
=================================================  =========  =========  ========  ==============  ==============

The builder's own evening of a standing tree changed nothing on the
three-size tree. A buffer at the far gates puts a stage into their
branches, which then come 70 ps late. Moving the far gates towards their
leaf shortens their input wire and brings their branches up to 15 ps
earlier. Of the trials that keep every gate pin under 60 ps it adds the
least latency, and it was taken. The tree built again around the moved
gates came out unbalanced after legalization; its cause was not looked
into.

3. Runs 31 to 33
================

Run 31 took the three-size tree on run 28's flow. Runs 32 and 33 took it
too and tried to bring the west strip's logic region under 65% of its free
area by moving the register block (``tpf_regs`` and ``tpf_apb``, about
520 um2 with their logic) out of the west strip's fence: in run 32 it was
left free, in run 33 it got a fence of its own in the north band between
the west strip and the tag macros (x 45 to 60 um).

============================  ================  ==============  ==============  ============================
Figure                        Run 28            Run 31          Run 32          Run 33
============================  ================  ==============  ==============  ============================
Global route, setup ps        -70.3             -170.6          -253.9          -180.5
Global route, overflow edges  1,104             667             508             1,734
Routed, setup / hold ps       +27.1 / +4.8      +6.2 / +8.0     -66.1 / +2.1    stopped
Final, setup / hold ps        +26.5 / +10.0     +9.1 / +10.2    +1.4 / +10.2    stopped
Final, pins over slew limit   0                 4               0               stopped
Final instances               100,629           102,792         102,503         stopped
Gate pins over 60 ps, TT      56                3               18              stopped
Worst clock pin slew, TT      104.8             73.1            92.6            stopped
Skew, SS / TT / FF ps         63.8/61.8/63.4    85.3/75.1/70.3  75.4/67.4/66.9  stopped
Insertion delay, SS ps        486.9             565.5           525.7           stopped
West strip logic region       65.5%             66.0%           55.5%           55.4% (global route)
Match / issue regions         64.4% / not read  63.8% / 61.9%   67.9% / 65.9%   69.3% / 67.9% (global route)
============================  ================  ==============  ==============  ============================

Run 31 cut the slow gate pins from 56 to 3, all on one leaf that drives
register-level gates of the row cache up to 84 um away, but its BUFx24
leaves put 79 ps onto the insertion delay, past the 550 ps limit. Run 32
freed the west strip but the register block went into the north band,
and the match and issue regions rose over 65%. Run 33's own fence for it
took 1,008 um2 of the north band's free area, and the logic that had
stood there raised the match and issue regions further, so it was stopped
after global routing. The register block stays in the west strip, and the
west strip's region stays open at 65.5% to 66.0%.

4. Run 34
=========

Run 34 is the layout of commit bdc6476, built from an empty build folder
by ``make signoff``: leaves of BUFx12 and BUFx16f, and every clock gate
farther than 30 um from its leaf buffer moved to 20 um from it (38
gates). It is the database of the whole sign-off run 37.

=============================  ==================  ==================
Figure                         Run 28              Run 34
=============================  ==================  ==================
Clock tree stage, setup/hold   +13.5 / +10.0       +9.7 / +9.8
Global route, setup/hold       -70.3 / -5.3        -171.6 / -6.3
Global route, overflow edges   1,104               799
Routed, setup / hold ps        +27.1 / +4.8        +19.5 / -3.9
Final, setup / hold ps         +26.5 / +10.0       +24.3 / +10.3
Final instances                100,629             102,556
Cell area, utilization         14,474 um2, 67.47%  14,618 um2, 67.80%
Gate clock pins over 60, TT    56                  0 (worst 43.3 ps)
All clock pins over 60, TT     56                  7
Worst clock pin slew, TT       104.8               76.6
Skew, SS / TT / FF ps          63.8/61.8/63.4      116.7/93.2/81.2
Insertion delay, SS ps         486.9               548.4
West strip logic region        65.5%               66.2%
=============================  ==================  ==================

Every gate clock pin now meets 60 ps, but the seven pins over the limit
are flops behind two register-level gates that moved away from them
(``clockgate$_259`` of the issue unit's spacing counter, 33 to 36 um from
its four flops, and ``clockgate$_171`` of stream 5's request gap counter).
The moved gates' branches come early and the skew rose to 116.7 ps. The
routed design misses hold by 3.9 ps on one scan shift path in the row
cache across 43 ps of skew, and the ECO stage repairs it.

The 102,556 instances of run 34's final database, counted by
``scripts/instance_count.py`` from their names (fillers and decaps
apart), against run 28's:

==================================  =======  =======
Origin                      Run 28  Run      34
==================================  =======  =======
Synthesized (18,236 flops)          66,501   66,530
Hold buffers                        6,225    7,422
Setup repair, rebuffering           10,331   10,359
Setup repair, logic rebuilt         1,508    1,551
Slew and load repair                3,822    4,122
Port buffers                        2,064    2,065
Clock tree                          1,301    1,630
Taps and row ends                   8,217    8,217
Tie cells                           660      660
Total                               100,629  102,556
==================================  =======  =======

5. Runs 36, 38 and 39
=====================

Three runs from run 34's placement tried to remove the rest while the
whole sign-off of run 34 ran. None is on the main line.

===================================  ================  ================  ================
Figure                               Run 36            Run 38            Run 39
===================================  ================  ================  ================
Change on run 34                     only gates that   run 36, and each  run 38, and a
                                     drive no flops    macro gate at     buffer at flops
                                     move (19)         its macro pin     over 30 um from
                                                                         their gate (46)
Global route, setup ps / edges       -438.8 / 625      -231.9 / 454      -453.4 / 1,583
Routed, setup / hold ps              -17.4 / +1.2      +4.1 / +0.7       stopped
Final, setup / hold ps               +1.2 / +10.3      +4.2 / +10.2      stopped
Clock pins over 60 ps, TT            2                 2                 stopped
Worst clock pin slew, TT             63.4              127.3             stopped
Skew, SS / TT / FF ps                108.4/82.7/74.4   86.8/65.4/61.1    stopped
Insertion delay, SS ps               542.0             581.9             stopped
===================================  ================  ================  ================

Run 36 left two tag macro clock pins at 63.4 ps: a macro clock pin loads
25 fF, and the tag gates are fenced with the row cache, 12 to 18 um below
the tag macros. Run 38 put each macro gate beside its macro's clock pin,
which cleared those pins and brought the skew to 86.8 ps, but one
register-level gate (``clockgate$_986``) then drove eleven flops of
``ev_data`` without a tree, two of them 43 um away at 127.3 ps, and the
insertion delay rose to 581.9 ps. The buffers of run 39 at such flops
made the tree stage's hold repair add 4,946 cells and the global route
missed setup by 453 ps, so it was stopped.

The tree builder leaves a gate of a few flops without a tree whatever
their span, and its slew aim holds at register pins only. What is left
is a gate placement that keeps each gate both near its leaf and near its
flops, for which the gates of more than 30 um of flop span need a tree
of their own built with the rest, not buffers added afterwards.
