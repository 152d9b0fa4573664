==========================================
Run 05: no extra padding on the match unit
==========================================

Runs 02 to 04 gave the 30,000 cells of the match unit one more site of
padding a side. At the density of the north band that padding pushed
other logic into the row-data channels, where the overflow was. Run 05
took it off and kept everything else of run 04, with the same netlist
(72,287 cells, 01:35) and the same scratch copy of the scan stitch.

1. Results
==========

The first global route improved, and repair on the routed estimates
made it worse again.

The first global route gave 8,745 overflowing edges, 23% of the die over
capacity and up to 148% near (175.6, 12.5) um, with 12 gcell edges
short of free tracks; after the repair it gave 12,707.

The overflow is still in the row-data channels (x = 100 to 140 um and
160 to 180 um, vertical) and along the south edge (horizontal). The
floorplan check on the placed DEF passes every region under 65%, the
total of cells and macros standing at 65.0%:

.. code-block:: text

   PASS utilization: region fill_in     45.1% of    688 um2 free
   PASS utilization: region west_logic  48.2% of   5694 um2 free
   PASS utilization: region row_field   40.3% of   6519 um2 free
   PASS utilization: region east_strip  28.0% of   1290 um2 free
   PASS utilization: region tags        51.4% of   4938 um2 free
   PASS utilization: region match       53.6% of   3828 um2 free
   PASS utilization: region issue       54.7% of   4207 um2 free
   FAIL utilization: total 65.0% (cells 14183 um2, macros 14676 um2)

After global routing the fill stage 1 column is full (99.7%). The
stage 1 registers are clocked 89 ps after the mean arrival that the
port budgets follow, so every ``fill_in`` bit missed hold by up to 69
ps after the tree, and the hold buffers of repair filled the column
(hold repair left endpoints, hold WNS -80.7 ps at global route).

2. Open
=======

Detailed routing was not started: the overflow is far above a handful
of edges. The next fixes are these.

* The channels hold 1,281 ``u_rowcache`` and 1,145 ``u_match``
  registers besides the first mux level. Only the mux level belongs
  there. Keeping the rest out needs room in the north band, which the
  smaller match unit of the coming netlist gives (32-bit signatures in
  the lookahead queues).
* The fill stage 1 column must hold the hold buffers, or the stage 1
  registers must be clocked at the mean arrival.
* Repair on global routes adds 4,000 overflowing edges; it should run
  with the congestion in view, or the path to ``u_axi.w_data_q`` and
  the fill bus should be fixed in placement.

3. Figures
==========

The table gives the stage figures of runs 04 and 05.

==================  ===========  ===========
Figure              Run 04       Run 05
==================  ===========  ===========
Placed WNS (ps)     -237.7       -185.2
Tree WNS (ps)       2.9          17.2
Tree hold (ps)      -86.6        -68.8
GR WNS (ps)         -874.6       -612.4
GR hold (ps)        not read     -80.7
First GR edges      10,510       8,745
GR edges            11,928       12,707
Utilization, GR     67.5%        67.0%
==================  ===========  ===========
