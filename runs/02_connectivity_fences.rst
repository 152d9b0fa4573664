=======================================================
Run 02: fences by connectivity, timing-driven placement
=======================================================

This run judged the new fences and placement settings at global
routing. It used the netlist of 72,516 cells that synthesis wrote at
01:25 on the day of the run.

1. Changes
==========

The following changes went in together, each from the diagnosis of
run 01.

* Every unit is named by its register patterns in the settings.
  ``unit_members`` (setup.tcl) adds to each unit the logic that feeds
  its registers and no other unit's, walking back from the register
  inputs to registers, macros and ports. A fence takes its units'
  registers with that logic.
* The west strip became one fence for ``u_axi``, ``u_logapp``,
  ``u_regs``, ``u_apb`` and fill stage 1. The match fence was dropped:
  at the size of the match unit (6,742 registers and 23,000 logic
  cells) no box between the chunk rows could hold it under 65%.
* Cells that repair, the clock tree or scan stitching put inside a
  fence join its group before every legalization
  (``adopt_into_fences``), 2,680 after the placement repair.
* The second global placement is timing- and routability-driven
  (``-skip_io`` dropped), with the seed set in the settings.
* The match cells get one more site of padding a side.
* Global routing takes an adjustment by layer (M2 0.50, M3 0.35, M4
  0.20, M5 to M7 0.15), set in the global route stage only, since the
  routability-driven placer would read it too.

2. Results
==========

The placed WNS rose from -953.8 to -185.5 ps and the tree met setup and
hold. Global routing still overflowed, now mostly in the south.

The router reported 39% of the die over capacity, up to 318% near
(47.9, 28.5) um, most of it on M6 and M2.

Of the nets that crossed the east edge of the west strip, 1,736 ran
from ``u_axi`` registers in the south half of the strip to logic in
the field, and 957 from the north half. South of the field top, M2 to
M4 are blocked by the row-data macros, so these nets could cross only
on M6, which the fill bus already fills to two thirds. The entry muxes
of the refill buffers feed the chunk macros and no register, so the
backward walk left them outside the fence with 4,096 buffer outputs
crossing its edge.

3. Fix that followed
====================

``unit_members`` also walks forward: logic that feeds no register, only
macros or ports, goes with the one unit whose registers drive it. That
put the entry muxes into the west strip fence (run 03).

4. Figures
==========

The table gives the stage figures of this run against run 01.

==================  ===========  ===========
Figure              Run 01       Run 02
==================  ===========  ===========
Placed WNS (ps)     -953.8       -185.5
Tree WNS (ps)       -78.9        8.0
Tree hold (ps)      1.3          10.0
Utilization, tree   67.1%        67.7%
GR congestion sum   not read     87,769
GR peak             768%         318%
GR edges            >= 20,000    17,036
==================  ===========  ===========
