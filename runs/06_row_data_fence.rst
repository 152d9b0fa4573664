===================================================
Runs 06 to 08: row-data fence and layer adjustments
===================================================

Runs 06 and 07 used the netlist of 72,287 cells (01:35), run 08 the
netlist of 68,050 cells (01:57) with the smaller match unit. All three
used the scratch copy of the scan stitch described in run 03.

1. Row-data fence (run 06)
==========================

Run 05 left its overflow in the row-data channels, which held 1,145
``u_match`` and 1,281 ``u_rowcache`` registers. The row cache got a
fence over the row-data field and the band above it (x = 45 um to the
east edge of the last macro, y = 0 to 98 um), so that no other unit
enters the channels. The fill stage 1 column widened from 8 to 12 um,
since its hold buffers had filled it in run 05. The vertical overflow
in the channels fell from 14,949 to 946, and hold after the tree was
met (2.0 ps). The horizontal overflow that remained lay along the
south edge:

.. code-block:: text

   net1324: rebuffer1324/Y (INVx13) @46,3  ->  u_fillpipe.stage2_data[40]/D @254,2
   net17190: load_slew17222/Y @75,2        ->  load_slew17223/A @162,3

These are the fill bus and the read data of the ways. Synthesis builds
the way mux as one AO332 level over all four ways, so half of the read
data of each half (pins at y = 0 to 37 um) crosses a macro pair to the
mux in the other channel, and every write data bit (pins at y = 39 to
76 um) drives macros in both channels of its half. Over the macros M6
is the only horizontal layer, and the fill bus takes half its tracks.

2. Layer adjustments (run 07)
=============================

M6 and M7 carry no cell pins, only the macros' supply, so the share of
their tracks kept for the detailed router fell from 0.15 to 0.05 (M5
to 0.10). From the same tree the overflowing edges fell from 9,387 to
578. The router's own reading stayed at 0 gcell edges short of free
tracks in both runs.

3. New netlist (run 08)
=======================

With the netlist of 01:57 the outline shrank to 262.5 x 164.2 um. The
same settings gave a tree that met setup (10.4 ps) and hold (9.7 ps),
and 1,439 overflowing edges at global routing, M2 (1,219) and M6 (613)
the most. A first detailed route from this run stopped at pin access.

The router found no access point on 1,236 pins of the chunk macros
(fakeregfile_32x46), which lay on no routing track of their layer.

3. Figures
==========

The table gives the figures of the three runs.

==================  ===========  ===========  ===========
Figure              Run 06       Run 07       Run 08
==================  ===========  ===========  ===========
Placed WNS (ps)     -295.5       (run 06)     -178.5
Tree WNS (ps)       -129.4       (run 06)     10.4
Tree hold (ps)      2.0          (run 06)     9.7
GR WNS (ps)         -199.8       -275.6       -118.3
GR TNS (ps)         -1,394       -11,707      -815
GR hold (ps)        -18.5        -12.6        -15.2
GR edges            9,387        578          1,439
Utilization, GR     69.2%        69.2%        68.7%
==================  ===========  ===========  ===========
