=====================================
Run 15 continued: ECO stage and final
=====================================

The routed database of run 15 (second router call, 7 markers) went
through the ECO stage, the final stage, the GDS merge and the timing
views. This is the first routed database of the block.

1. ECO round
============

The ECO stage extracts the routed design, repairs slew and timing with
the global routes open, locks every cell that stays, legalizes the new
and resized ones, takes up the wires of every net on a new, moved or
resized cell (1,478 nets) and routes them again. The round added 263
buffers for 27 slew violations and resized 437 cells, and its setup
repair was taken back by the tool (it ended worse than it
began). Hold repair added 162 buffers. The router ended with the same
7 markers as before, M1 to M4 spacing between the obstructions of
macros placed side by side.

2. Timing readings disagree
===========================

The stages time both corners in one session. In that session the
routed design read a setup WNS of +58.0 ps and a hold WNS of -64.5 ps
before the ECO, and -119.5 and +10.0 ps after it. Read again from the
final database in a fresh session, still with both corners, it gave
+58.0 and -42.8 ps. Each corner alone, with the final SPEF, gave the
figures below. These single-corner readings are the ones that the
table of runs carries, since sign-off times one corner at a time. The
cause of the spread was not found, and the ECO round, which repaired
against the two-corner reading, missed the single-corner violations.

.. code-block:: text

   slow  u_rowcache.slot_data[1][226]/D      -175.00
         u_fillpipe.stage2_data[206]/D       -173.11
         u_fillpipe.stage1_data[282]/SI      -103.45
         u_match.cand_valid[0][3]/D           -15.30
   fast  u_rowcache.queue_row[0][49]/D (hold) -20.12

3. Final figures
================

The table gives the final database's figures, each corner timed alone
on the extracted parasitics of the final stage.

====================  ===========  ===========
Figure                Slow (SS)    Fast (FF)
====================  ===========  ===========
Setup WNS (ps)        -175.0       223.2
Setup TNS (ps)        -639.6       0
Hold WNS (ps)         12.4         -20.1
Hold TNS (ps)         0            -37.1
====================  ===========  ===========

Router DRC markers: 7. Instances 105,208, standard-cell area 15,228
um2, total utilization 69.4%. The floorplan check on the final DEF
gives the utilization of each region:

.. code-block:: text

   FAIL utilization: total 69.4% (cells 15228 um2, macros 14676 um2), above 65.0%
   FAIL utilization: region fill_in     67.2% of   1032 um2 free, above 65.0%
   PASS utilization: region west_logic  64.5% of   4948 um2 free
   FAIL utilization: region west_north  70.6% of   3049 um2 free, above 65.0%
   PASS utilization: region west_south  63.7% of   3868 um2 free
   PASS utilization: region row_field   36.5% of   6185 um2 free
   PASS utilization: region east_strip  25.6% of   1290 um2 free
   PASS utilization: region row_logic   34.4% of   1793 um2 free
   PASS utilization: region row_data    35.7% of   7657 um2 free
   FAIL utilization: region tags        65.0% of   4794 um2 free, above 65.0%
   PASS utilization: region match       44.0% of   3704 um2 free
   FAIL utilization: region issue       71.0% of   3741 um2 free, above 65.0%

The GDS was merged from the final DEF with the cells' layouts; the
fakeram and fakeregfile cells keep their LEF abstracts. The picture of
the final layout is ``15_final.png``. Run 16 replaced this database in
the build folder.

4. Open
=======

* The route stage's start rule (no overflow) was not met: the global
  route of run 15 had 4,114 overflowing edges against the adjusted
  capacity, and detailed routing was started by hand.
* The project's scan stitch stops on this floorplan, so the chains in
  this database come from a scratch copy in which any flop may end a
  chain. They are not the project's chains.
* The database predates the one-site widening of the macro slots, which
  should remove the 7 markers, and no run has checked it.
* Between the upright chunks the row pieces are under 10 um wide and
  get no rows, so about 1,400 um2 of the match cluster stay empty while
  the west strip north, the tags region and the issue region are over
  65%.
* The setup misses at the slow corner (4 endpoints) and the hold misses
  at the fast corner (3 endpoints) are not repaired. The SI path of
  ``u_fillpipe.stage1_data[282]`` runs through the fill bus repeaters
  of another bit, which repair built.
* Extraction, views and figures ran at two corners only; no sign-off
  command was run.
