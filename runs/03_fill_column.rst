===============================================
Run 03: forward cones and a fill stage 1 column
===============================================

Runs 03 and 04 used the netlist of 72,287 cells that synthesis wrote
at 01:35. The scan stitch script of that hour stopped on it (chain 0,
a run of fill pipe flops without reset, had no flop that may end it),
so these runs were made in a scratch build with a copy of the flow in
which any flop may end a chain. Their chains are not the project's.

1. Forward cones (run 03)
=========================

With the entry muxes in the west strip fence the crossings of its edge
fell, and the congestion sum fell from 87,769 to 31,000. Two places
remained: vertical overflow in the row-data channels at x = 100 to 140
um and 160 to 180 um, and horizontal overflow along the south edge,
y = 0 to 20 um, across the whole field. The WNS after the tree was
+20.6 ps, but after global routing -1,213 ps, on the fill bus:

.. code-block:: text

   u_fillpipe.stage1_data[144]/QN  ->  5 buffers  ->  stage2_data[144]/D
   load_slew23331/Y (BUFx3)  52.75 fF  641.49 ps

The AXI master filled the south half of the west strip, and fill
stage 1 was pushed to its south-west corner, below the fill pins. The
592 bits then ran along the south edge to stage 2 instead of each at
its own pin's height on M6.

2. Fill stage 1 column (run 04)
===============================

Fill stage 1 got a fence of its own, an 8 um column along the
``fill_in`` pins from the south edge to the top of the field, and the
AXI fence the rest of the strip. Stage 1 then stood by its pins. The
bus's slack after global routing rose from -1,213 to -583 ps, and the
worst path moved to ``u_axi.w_data_q[248]`` (-875 ps).

Global routing after repair still showed 11,928 overflowing edges.

The router reported 23% of the die over capacity, up to 150% near
(175.6, 6.8) um, with 66 gcell edges short of free tracks.

The worst nets at the south edge are buffer to buffer nets of repair
(``load_slew*``, ``rebuffer*``) between the bottoms of the channels at
x = 45, 78 and 164 um. The channels hold 1,281 ``u_rowcache`` and
1,145 ``u_match`` registers besides the first mux level, so repeaters
of nets that cross the field find room only at the channel bottoms.

3. Figures
==========

The table gives the stage figures of the two runs.

==================  ===========  ===========
Figure              Run 03       Run 04
==================  ===========  ===========
Placed WNS (ps)     -284.1       -237.7
Tree WNS (ps)       20.6         2.9
Tree hold (ps)      9.9          -86.6
Utilization, tree   67.0%        67.4%
GR WNS (ps)         -1,213.1     -874.6
GR edges            13,283       11,928
==================  ===========  ===========

The hold miss of -86.6 ps after the tree in run 04 was not looked into.
