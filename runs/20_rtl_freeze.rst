=====================================
RTL freeze and the outline
=====================================

The RTL was frozen at commit 849c345, after the bench passed all twelve runs
on it and the first routed databases had been made from its netlist. From
here on an RTL change needs a failing test, a report or a review finding, and
is recorded in this folder.

1. Areas
========

Synthesis of the frozen RTL at the SS corner gave the figures below, and the
floorplan stage of run 16 measured the placed areas that size the core.

=======================================  ===============
Figure                                   Value
=======================================  ===============
Cells, synthesized                       68,363
Registers                                18,236
Standard-cell area, synthesized          10,296 um2
Standard-cell area, scan flops and taps  12,309 um2
Macro area (24 macros)                   14,676 um2
=======================================  ===============

2. Outline
==========

The core is sized so that the standard cells with their scan flops and taps
and the macros fill 62% of it, with the long side east-west at 1.6:1:

.. code-block:: text

   core area   (12,309 + 14,676) / 0.62       = 43,524 um2 target
   core        262.76 x 164.43 um             = 43,206 um2 on the row grid
   die         267.08 x 168.75 um             (2.16 um margin)
   utilization at the floorplan               62.46%

The row-data field of four facing pairs with 15 um channels needs 193.8 um
of width, and with the 45 um west strip and the 15 um east strip 253.8 um;
the core's 262.8 um leaves 9 um of margin. The outline is fixed from this
freeze in the flow's settings.
