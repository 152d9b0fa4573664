=============================
Run 25: DRC at the macro pins
=============================

The sign-off of run 23's database (run 24) left two rules of the kit's DRC
deck open, M4.S.2 with 246 markers and M4.W.5 with 86, all at the M4 pin
edges of the SRAM macros. The final layout of run 25, rebuilt from commit 5f0dd19,
went through the sign-off command's drc and lvs twice with
``--only drc,lvs -j 4``: once on the GDS from the merge of that commit and
once on the GDS from the changed merge below, both streamed from the same
DEF. Twelve more draws of drc alone then ran on the changed GDS.

1. Cause
========

The fakeram and fakeregfile macros ship no GDS. The merge read the DEF
with the LEF geometry of every macro and then replaced the standard cells
with their layouts, so each SRAM cell kept its LEF pins on M4 (datatype
251), its pin labels and its outline. Sign-off cuts each window with the
pin datatype folded into drawn metal, so the deck judged these abstract
shapes as the macro's own layout. The markers of the first draw (seed 0)
were read against the shapes that touch them.

.. code-block:: text

   M4.S.2  246  123 pairs: a 24 x 24 nm signal pin and the VDD or VSS pin
                24 nm inside it on the same M4 track (row-data 176,
                tag 62, filter 8); 114 of the signal pins carry the
                router's wire, which ends on the pin, 9 carry nothing
   M4.W.5   86  43 signal pins of the tag macros, 24 nm wide, that no
                wire widens: rd_out[17] to rd_out[31], which the
                design leaves unread

Both rules fire on the LEF abstract alone. In the LEFs of the 256x128,
256x32 and 256x34 macros, 67, 19 and 21 signal pins sit 24 nm from a
supply pin on the same track, and every signal pin is 24 nm wide against
the deck's 44 nm. Where a pin is routed, the router's M4 wire covers the
whole pin and ends on its inner edge, so it widens the pin past M4.W.5 and
takes the pin's place in the M4.S.2 pair. No marker of either rule lies
outside a macro's outline.

The kit's own flow streams a macro that has no layout as an empty cell:
its merge clears every cell that the DEF brought in, reads the layouts,
and lets the cells named by ``GDS_ALLOW_EMPTY`` (``fakeram.*`` on this
platform) stay empty. Sign-off takes such a cell as a black box, draws its
LEF pins itself, and does not count markers that lie inside the pins'
extent on their layer.

2. Fix
======

The merge now writes every macro that matches ``--allow-empty`` and has no
layout as an empty cell, with its name and placements only. Any other
LEF macro without a layout stops the merge. The old test for empty cells
could never see one, since each LEF cell held its pins. The Makefile's
comment on the ``final`` rule is changed to match. Only the five
SRAM cells differ between the two GDS files. The standard cells, vias and
wires are the same, with 1,751,845 cell and via placements in both.

LVS needs no pin shapes in the GDS. It takes each black box's pins from the
database and traces the routed metal to them, and it passed on both GDS
files:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 306 s
         pass ports: 0 of 2143 ports lack their label on their pin
         pass shorts: 0 shorts
         pass opens: 0 of 107352 nets open
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32,
               fakeram7_256x34, fakeram_256x128, fakeregfile_32x46, fakeregfile_64x64

3. Results
==========

The table compares the two GDS files on the same draw of 92 windows
(seed 0).

==========================  ==============  ==============
Figure                      LEF pins        Empty cells
==========================  ==============  ==============
M4.S.2                      246             0
M4.W.5                      86              0
M4.S.3 (stock class)        546             60
M4.S.4 (stock class)        46              40
Markers beyond stock        332             0
Stock-class markers         97,626          97,134
lvs                         PASS            PASS
==========================  ==============  ==============

The deck checks 92 of the die's 459 windows of 10 um in each draw, and
the seed sets which, favouring windows with many wires. Thirteen seeds
were chosen so that their draws together cover every window: a scratch
script outside the project predicted each seed's windows from the order
in which sign-off ranks them, and the windows of each draw were read back
from the run's window files, all 92 of each on the predicted squares. Every draw on the GDS with empty macro cells
found no marker beyond the stock classes, as the table shows. The 285
windows that touch a macro are all among those covered.

========  ===========  =======  ============  ============  =======
Seed      New windows  Covered  Beyond stock  Stock class   Time, s
========  ===========  =======  ============  ============  =======
0         92           92       0             97,134        1,400
61348     81           173      0             94,052        1,228
301884    63           236      0             93,309        1,190
177409    50           286      0             92,592        1,285
116125    37           323      0             93,755        1,285
209729    32           355      0             90,922        1,014
895488    27           382      0             95,881        1,063
396627    23           405      0             94,612        960
823676    18           423      0             90,322        933
698005    12           435      0             91,295        817
822287    10           445      0             92,885        799
14775     9            454      0             92,394        953
42930     5            459      0             95,271        955
========  ===========  =======  ============  ============  =======

The stock-class markers of all draws fall in GATE.ACTIVE.S.4, GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3 to M4.S.5, M5.S.5, V0.S.1 and
the via rules V2.M3.AUX.2 and V4.M5.AUX.2 to V7.M8.AUX.2. The draw of
seed 0 failed on one item alone, the DRC row of ``signoff/pending``,
under which nothing failed any more. The row is removed.

4. Open and not checked
=======================

* The abstracts' own geometry still breaks M4.S.2 and M4.W.5 inside the
  macro outlines. Sign-off takes it as the macro's, so a real SRAM layout
  must be checked again at integration.
* The 15 unread ``rd_out`` bits of each tag macro and the 17 unread
  ``rdata_out`` bits of each log macro are single-pin nets.
* Stock-class markers are counted and not judged, and they were not read
  beyond the M4 rules above.
* Only drc and lvs ran, on a database rebuilt from commit 5f0dd19. Lvs
  ran once on each GDS, since the seed does not change it. The draws ran without
  ``--record``, so ``runs/signoff.csv`` and the table of runs are not
  updated.
