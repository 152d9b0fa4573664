===================================================================
Run 35: unit gates on work present, pair channels held in placement
===================================================================

Partial-load standard-cell power stands at 44.58% of full load on run 28
against the specification's 40%. Commit fc9b675 opens the row-cache,
issue and AXI unit gates only for work present in the unit and gave
37.04% on the synthesized netlist, but its layout (run 27) overflowed
global routing on 14,026 edges, and the RTL went back to the frozen
version (commit 194a48f). This run takes that RTL again, with the cause
of the overflow found and removed in placement. The main line keeps the
frozen RTL until this netlist has passed a whole sign-off.

1. Cause of the overflow
========================

The two netlists differ little in size (67,357 and 68,363 synthesized
cells) and per unit. The difference is already in the first global
placement, which weighs wire length alone. Each unit's share of the RTL
change was applied alone to the frozen RTL and placed, on seed 1:

=========================================  ====================  =====================
RTL                                        First placement HPWL  Vertical HPWL, placed
=========================================  ====================  =====================
Frozen RTL (seeds 1, 2 and 3)              885k, 896k, 890k um   466k, 461k, 467k um
Row cache part alone                       886k um               457k um
Issue part alone                           893k um               454k um
Register unit part alone                   897k um               457k um
AXI part alone                             968k um               513k um
Whole change                               974k um               516k um
=========================================  ====================  =====================

The AXI part moves the placement. Its read data registers spread away
from the ``axi_rdata`` pins (mean y from 131 to 109 um, spread from 19 to
58 um), the write path moves to the south end of the west strip, and the
row cache's fill control leaves its pair channel for the fence's north
edge. The landing slots then sink into the channels (265 of 512 flops,
against 107), and repair fills channel 2 with buffers: 1,037 cells became
1,832 there at global routing, 32% of its area became 39%, and 5,989 edges
overflowed, 1,468 of them in channel 2 and 3,822 on M3. The nets through
the overflowing edges are the row cache's own data (macro read data,
``row_reg``, ``slot_data``, the fill bus and ``ev_data``). The new enable
and gate nets are not among them. No single net of the AXI change was
found to cause the move.

Keeping the clock nets out of global placement left 6,733 edges over,
and one more site of padding on the row cache 2,918.

2. Fix
======

A partial placement blockage over each of the four pair channels holds
global placement to 40% of the channel's sites. Legalization takes every
blockage as full, so the blockages are removed after the last global
placement. With the three-size clock tree of run 31, on seed 1:

===========================================  ===============  ===========  ===========
Run                                          Global route     Setup ps     Hold ps
===========================================  ===============  ===========  ===========
fc9b675 RTL                                  5,989 edges      -322.0       -69.8
fc9b675 RTL, channels at 40%                 250 edges        -125.8       -9.4
The same, detailed route                     0 DRC            +17.4        +5.5
Frozen RTL, channels at 40%                  3,980 edges      -101.1       -4.7
Frozen RTL, channels at 50%                  1,502 edges      -92.0        -4.3
===========================================  ===============  ===========  ===========

The cap helps the new netlist and hurts the frozen one, so it belongs
with the new RTL alone.

3. Run 35
=========

Run 35 is commit 8217af4 with the unit gate RTL of fc9b675 again (commit
194a48f reverted) and the pair channels held to 40% in global placement
(``pair_channel_density`` in the settings, and a partial blockage over
each channel in the placement script, created before the first global
placement and destroyed after the last one). Its clock tree is the main
line's, as in run 34. Both ran to the views from an empty build folder
and were checked by the project's own checks, one make target at a time.

=================================  ================  ================
Figure                             Run 34            Run 35
=================================  ================  ================
RTL                                849c345 (frozen)  fc9b675
Global route, setup ps / edges     -171.6 / 799      -98.7 / 643
Routed, setup / hold ps            +19.5 / -3.9      -39.2 / -0.0
Final, setup / hold ps             +24.3 / +10.3     +5.1 / +10.2
Final instances                    102,556           100,613
Cell area, utilization             14,618 um2,       14,587 um2,
                                   67.80%            67.73%
Partial-load power, of full load   44.56%            38.95%
Idle power, of full load           1.75%             1.73%
Gated flops                        99.73%            99.73%
SLVT share                         10.88%            10.72%
SRAM enables without an access     0                 0
Scan shift, 32 chains              pass              pass
Clock pins over 60 ps, TT          7 (76.6 ps)       8 (82.0 ps)
Skew, SS / TT / FF ps              116.7/93.2/81.2   76.7/64.3/63.4
Insertion delay, SS ps             548.4             527.2
West strip logic region            66.2%             66.4%
=================================  ================  ================

Power is the sign-off power runs' standard-cell figure at the typical
corner on each final netlist with its extracted parasitics (run 35:
full load 101.45 mW in all, partial 55.05 mW). Run 35 meets the
partial-load target. It has not been through the whole sign-off, and
its routed design misses setup by 39.2 ps before the ECO stage, so it
stays off the main line until a whole sign-off run has passed on it.
The bench, coverage, mutants and equivalence results of this RTL are
those recorded with commit fc9b675 (bench 12 of 12, coverage 99.86% of
lines and 99.82% of branches, mutants 28 of 30 and 17 of 20,
equivalence proved); they were not run again here.
