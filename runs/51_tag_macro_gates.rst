=================================================
Runs 51 and 52: macro clock gates at their pins
=================================================

The clock report of run 45 finds eight clock pins over 60 ps at the
typical corner, all at the tag macros. The four tag macro gates belong
to the row cache and stand in its fence at y = 99.1 um, while the tag
macros' clock pins lie at y = 150.8 um on the macros' pin edges. The
tree builder put their leaf buffer by the macros, so the clock ran from
the leaf 56 to 60 um south to the gates and back north to the pins:

.. code-block:: text

   u_rowcache.g_way[0].u_tag.u_gate.u_icg  ICGx8DC at  87.0  99.1  leaf clkbuf_leaf_24__019990_ (BUFx12) at 93.4 152.8, 60.1 um
   u_rowcache.g_way[3].u_tag.u_gate.u_icg  ICGx8DC at  99.3  99.1  leaf clkbuf_leaf_24__019990_ (BUFx12) at 93.4 152.8, 59.6 um
   u_rowcache.g_way[0].u_tag.u_macro       clk pin at 70.5 150.8

Runs 51 and 52 started from run 45's placement (commit 950d1a1, whose
flow is 95028ff's) and rebuilt the stages from the clock tree on. Run 51
(branch tag-gates, commit 49035ae) takes every macro clock gate out of
its fence and places it beside its macro's clock pin before the tree is
built, as run 38 did on run 34's flow. Run 52 (branch tag-gates-2,
commit ad12418) adds a
rule to the move of far gates after the tree: a gate stops on the line
to its leaf where the longer of its two wires, to the leaf and to its
farthest load, is shortest, instead of going to 20 um from the leaf
whatever its loads.

1. Figures
==========

The table gives the stages and the project's own checks on the final
databases, against run 45. Setup is the slow corner's and hold the fast
corner's, from detailed routing on on the extracted SPEF.

===============================  ====================  ====================  ====================
Figure                           Run 45                Run 51                Run 52
===============================  ====================  ====================  ====================
Gates placed at macro pins       none                  34                    34
Gates moved towards their leaf   27                    43                    39
Clock tree, setup / hold ps      +11.3 / +10.0         +1.8 / +10.0          +0.4 / +10.0
Global route, setup / hold ps    -98.7 / -7.1          -106.4 / +2.8         -104.5 / +7.5
Global route, overflow edges     643                   289                   284
Routed, setup / hold ps          -39.2 / -0.0          +36.7 / +8.0          +19.2 / +5.8
Final, setup / hold ps           +4.1 / +10.1          +37.2 / +10.4         +20.3 / +10.3
Final instances                  100,681               100,501               101,347
Clock pins over 60 ps, TT        8                     6                     3
Worst clock pin slew, TT ps      82.4                  84.7                  62.8
Skew, SS / TT / FF ps            76.4 / 64.0 / 64.3    101.8 / 69.2 / 50.1   99.9 / 66.1 / 46.9
Insertion delay, SS ps           527.2                 542.1                 545.0
West strip logic region          66.4%                 66.9%                 67.2%
===============================  ====================  ====================  ====================

With the gates beside their pins every tag macro pin and gate pin meets
60 ps, and the routed design meets setup and hold before the ECO stage.
In run 52 the macro clock pins arrive from 465.7 to 489.4 ps at the slow
corner, against up to 527.2 ps for the tag macros of run 45. Global
routing halves its overflow. The hold buffers on the tag macro address
paths were not counted. The slow pins move elsewhere, though. In run 51 the gate
``clockgate$_136`` (ICGx1) of stream 4's request gap counter went to its
leaf at (140.8, 135.3) um and left its flops 52 um behind at 84.7 ps.
Run 52 keeps that gate between its leaf and its flops, and three flops
of stream 4's unit gate branch stay at 62.8 ps. In both runs the skew at
the slow corner rose to about 100 ps. The latest sinks of run 52 are the
row cache's ``slot_data[1]`` flops (545.0 ps at SS in the clock report),
against 445.1 ps for the earliest, in match queue 4; the tree around the
moved gates was not rebuilt, and the cause of the late ``slot_data``
branch was not traced.

.. image:: 52_final.png
   :width: 480

2. Outcome
==========

Neither run is on the main line: both miss the clock pin slew and skew
targets, and both take the west strip further over 65% (run 52 also its
north part, 65.3%). The macro gate placement is the fix for the tag
pins and for the routed setup miss of run 45, and a next tree should
keep it. What remains open is a gate placement rule that holds every
gate within reach of both its leaf and its loads, which the tree builder
does not do for gates that drive flops directly
(``runs/31_clock_gate_leaves.rst``).

3. Not checked
==============

Only the stages, the clock report and the floorplan check ran on runs 51
and 52. The sign-off command, the power runs, scan, reset and views
checks did not run on them. Their instance counts were not split by
origin.
