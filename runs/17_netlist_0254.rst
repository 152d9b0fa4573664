=========================================
Run 16: netlist of 02:54 through routing
=========================================

Run 16 took the netlist of 68,363 cells that synthesis wrote at 02:54
through the whole flow, with the settings of run 15 and two changes:
each macro's slot is one site wider, and row pieces down to 9 um wide
are kept, so that the gaps between the upright chunk macros get rows.
It used the scratch copy of the scan stitch and a route stage whose
start rule was raised, as in run 15.

1. Results
==========

Global routing ended with 1,900 overflowing edges (0 gcell edges short
of free tracks). The route stage's first router call closed the route
down to one marker in 8 minutes; the second call could not move it.

The violation count of the router's rounds fell 22,825, 15,100, 12,265,
7,705, 1,117, 122 and then 0 four times, before a last round left one M4
spacing marker between tag macros 1 and 2, at x = 93.9 um from y = 109.3
to 151.3 um.

The widening cleared the spacing markers between the row-data macros
(0.074 um apart now) but not between tags 1 and 2, which stand 0.064
um apart. The wide-metal spacing of M4 asks more there.

Each corner timed alone on the extracted routed design gave the
figures below.

====================  ===========  ===========
Figure                Slow (SS)    Fast (FF)
====================  ===========  ===========
Setup WNS (ps)        43.3         265.8
Setup TNS (ps)        0            0
Hold WNS (ps)         -49.4        -41.9
Hold TNS (ps)         -4,300       -18,204
====================  ===========  ===========

The hold misses are at the write pins of the chunk macros, fed from the
refill buffers (``u_axi.g_refill[1].lw_entry_q[2]`` to
``u_stream_gen[1].u_stream.u_chunk.u_macro``, -41.9 ps).

2. ECO round
============

The first ECO round on this database failed. Slew repair (190 buffers,
331 cells resized) broke setup on 150 endpoints, and setup repair then
resized 39,353 cells, 27,547 of them by threshold alone. Every net on a
cell whose master changed was taken up, 38,711 in all, and the router
left 84 markers; extraction then refused the layout .
The ECO stage now runs setup repair only on a miss, and treats a swap
of threshold flavor, which keeps footprint and pins, as no change of
wires.

3. Second ECO round and final
=============================

With those changes the round still ran setup repair, since slew repair
had broken setup first, but only 16,293 nets were routed anew and the
router ended with the same single marker between tags 1 and 2. The
final stage, the GDS merge and the timing views followed. This is the
database now in the build folder, and ``16_final.png`` is its picture.

The table gives the final database's figures, each corner timed alone
on the extracted parasitics of the final stage.

====================  ===========  ===========
Figure                Slow (SS)    Fast (FF)
====================  ===========  ===========
Setup WNS (ps)        -172.9       115.3
Setup TNS (ps)        -2,176.7     0
Hold WNS (ps)         -5.0         -49.2
Hold TNS (ps)         -7.0         -268.4
====================  ===========  ===========

Router DRC markers: 1. Instances 110,129, standard-cell area 15,328
um2, total utilization 69.4%. The floorplan check on the final DEF:

.. code-block:: text

   FAIL utilization: total 69.4% (cells 15328 um2, macros 14676 um2), above 65.0%
   PASS utilization: region fill_in     60.1% of   1032 um2 free
   PASS utilization: region west_logic  64.8% of   4957 um2 free
   FAIL utilization: region west_north  69.8% of   3061 um2 free, above 65.0%
   PASS utilization: region west_south  62.0% of   3868 um2 free
   PASS utilization: region row_field   33.9% of   6203 um2 free
   PASS utilization: region east_strip  41.1% of   1290 um2 free
   PASS utilization: region row_logic   35.3% of   1793 um2 free
   PASS utilization: region row_data    34.6% of   7657 um2 free
   PASS utilization: region tags        56.8% of   4826 um2 free
   FAIL utilization: region match       65.3% of   3715 um2 free, above 65.0%
   PASS utilization: region issue       62.6% of   3773 um2 free

The ECO round made setup at the slow corner worse (from +43.3 to
-172.9 ps) while it reduced the hold misses (fast corner from -41.9 ps
and -18,204 ps TNS to -49.2 and -268.4 ps). It repairs against the
two-corner reading of its session, which differs from the single-corner
one (run 15). The ECO stage was changed twice within this run and its
last form was run once.
