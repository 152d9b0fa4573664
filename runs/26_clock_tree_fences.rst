==============================================
Run 26: the clock tree inside the fences
==============================================

Run 25 rebuilt run 23 on a new machine from the same commit and gave the
same figures (112,511 instances, ECO +8.4 ps setup and +10.0 ps hold,
2,107 overflowing edges at global routing), so it stands for run 23 below.
Its final layout fails the clock report of this series at the typical
corner, on the SPEF of the final layout:

.. code-block:: text

   registers   18174 pins  min    312.0  mean    355.2  max    519.5 ps
   u_rowcache.u_unit_gate                     2921    312.0    519.5    199.9
   u_logapp.u_unit_gate                        529    325.3    374.0    163.3
   u_regs.u_unit_gate                          619    329.7    368.8    132.9
   u_fillpipe.u_stage1_gate                    576    374.1    394.4     98.0
   FIGURE clock_skew_typical_ps 207.5
   fault: 2266 clock pins over the slew limit of 60.0 ps

The sign-off's clocks check of run 24 found 2,269 such pins.

1. Cause
========

The worst leaves were far from their sinks. A leaf buffer of the register
unit stood at (11.6, 88.3) um and drove counter flops at (43, 2 to 9) um,
and a tree buffer at (155.5, 99.4) um, just north of the row-data fence,
drove register-level gates at (242, 16) um inside it. The tree builder keeps
new cells out of the fences, and legalization holds cells that belong to no
group outside them, so every fenced leaf (row cache, fill column, west
strip) was driven across the fence edge. Without a slew aim of its own the
builder also took the Liberty's 320 ps. Three trials on run 25's placement,
with the tree alone, showed it:

==============================================  ========  ==========  ============
Tree settings                                   Skew ps   Slew ps     Pins > 45 ps
==============================================  ========  ==========  ============
Run 25 (no slew aim, leaves of up to 64 sinks)  218.0     188.3       n/a
Slew aim 45 ps                                  130.7     233.1       5,601
Slew aim 45 ps, leaves of 16 within 30 um       192.0     167.5       4,461
The same with the fences lifted                 44.5      46.5        38
==============================================  ========  ==========  ============

Skew and slew are the builder's own figures at the slow corner on estimated
wires. Pins over 45 ps counts register clock pins at the slow corner.

2. Fix
======

The fences are taken off while the tree is built and put back with their
members, and each new tree cell joins the fence that it stands in. The
builder gets a slew aim of 45 ps, leaves of at most 16 sinks within 30 um,
and keeps its 30 ps skew limit. The hold cells HB1 to HB4 are freed for hold
repair, since each gives the delay of about three buffers.

A trial that also moved the register-level clock gates of synthesis into
their unit's fence raised the global-route overflow from 1,458 to 4,377
edges and was dropped.

3. Figures
==========

Run 26 ran on the frozen RTL with the flow of commit b07f0d1. Setup is the
slow corner's, hold the fast corner's, as the flow reads them.

===================  ===================  ===================
Figure               Run 25               Run 26
===================  ===================  ===================
Tree skew, builder   218.0 ps             44.5 ps
Tree slew, builder   188.3 ps             46.5 ps
Hold cells, tree     8,719                3,449
Global route, first  1,537 edges          1,005 edges
Hold cells, GR       6,114                2,283
Global route, final  2,107 edges          1,230 edges
Routed setup         -298.0 ps            -53.6 ps
Routed hold          -16.6 ps             +0.2 ps
Routed instances     109,610              99,593
Router markers       0                    0
===================  ===================  ===================

The worst routed paths of run 26 end at the enables of register-level
clock gates (clockgate$_947 at -53.6 ps, a row-data macro gate at -26.8
ps): a gate sees the clock about 150 ps before the registers that launch
its enable.

The ECO stage of run 26 stopped in its first round. Its route left 47
markers (27 shorts, 14 end-of-line keep-outs) at x 176 to 179 um, y 0 to 42
um, the pin edge of the way 1 high macro, and extraction refused the
shorted nets (RCX-0577). A round's route now goes on in a second call, and
the stage fails with the count if markers remain.

Run 26 also showed that freeing the hold cells for every step made them the
port buffers (969 inputs and 1,073 outputs). They are now freed only for
hold repair.

4. Run 27
=========

Run 27 put the RTL of commit fc9b675 (unit gates opened only for work in the
unit) through the same flow. Global routing started at 7,175 overflowing
edges and ended at 14,026, and a rerun with the hold-cell fix at 8,021 at
the start, against 907 for the frozen RTL on the same flow. The overflow
lies in the channels of ways 2 and 3 low and ways 0 and 1 high, mostly on
M3 (5,529 of 14,465 tracks) and M6 (3,996). Placement already had 10% more
vertical wire length (521 against 471 mm) with the same cell area in each
channel (29% of the channel area in both). The cause was not found in this
run, and the RTL went back to the frozen version.
