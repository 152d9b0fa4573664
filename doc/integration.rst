=====================================
Zaurak-TPF Temporal Prefetcher
=====================================

-----------------
Integration Notes
-----------------

.. sectnum::

.. include:: power_figures.rst

Instances
=========

Zaurak-TPF is one hard block, ``zaurak_tpf``, placed beside each core's L2
controller, so the 96-core part carries 96 identical instances. The block
is 267.084 um by 168.750 um, with the long side east to west. The stream
count ``STREAMS`` is fixed at synthesis and reads back in the PARAM
register. The block is delivered as GDS, LEF, Liberty at the slow, typical
and fast corners, a netlist, SPEF and the SDC of the functional and scan
shift modes. The extraction rules of the kit hold one process corner, so
the SPEF of every corner holds the same extraction. The SRAM and register
file macros have typical timing views only, which serve all three corners.
The kit has no layout for these macros, so the GDS holds each of them as
an empty cell, and LVS takes them as black boxes by their LEF pins.
Its behaviour at the ports is given in the Zaurak-TPF Interface and its
design in the Zaurak-TPF Temporal Prefetcher Specification.

Every instance needs its own index table and log in DRAM, at addresses that
no other instance uses: 32 x 2^k bytes of index table and 8 x 2^m bytes of
log, with k = INDEX_SIZE and m = LOG_SIZE. Both are metadata only. No other
agent reads or writes them, so they need no coherence, and they keep their
contents through a reset of the block.

Pins
====

Every signal pin lies on the edge that faces its neighbour. The spans and
layers that the LEF must hold are given in the Zaurak-TPF Interface,
Section 1 (Table 6), and the hand-off check holds the LEF to them. Table 1
gives the pins of each edge in the LEF of run 80 (commit a805d36).

.. table:: Table 1. Pins by edge (run 80)

   =====  ==========================================  =====  ======  ====================================
   Edge   Ports                                       Pins   Layers  Neighbour
   =====  ==========================================  =====  ======  ====================================
   North  ``apb_*``, ``pclk``, ``presetn``            83     M5 M7   APB bridge, x 4.1 to 45.2 um
   North  ``trig_*``                                  49     M5 M7   L2 controller, x 62.1 to 126.1 um
   North  ``clk``, ``rst_n``                          2      M5 M7   Clock and reset, x 128.0 to 138.1 um
   North  ``pf_*``                                    52     M5 M7   L2 controller, x 240.9 to 256.0 um
   West   ``axi_*``                                   706    M4 M6   Mesh stop, y 89.1 to 165.6 um
   West   ``fill_in_*``                               592    M6      L2 fill source, y 7.1 to 88.2 um
   East   ``fill_out_*``                              592    M6      L2 data array, same heights as input
   South  ``scan_*``                                  65     M5 M7   Scan controller, x 4.1 to 45.2 um
   =====  ==========================================  =====  ======  ====================================

The fill bus runs straight through the block on M6. Fill output bit i
leaves at the height of fill input bit i, on a 0.128 um pitch from
y = 7.184 um, so the L2 data array can take the bits on the tracks they
arrive on.

Clocks and resets
=================

Table 2 lists what the block needs from the chip's clock and reset network.

.. table:: Table 2. Clocks and resets

   ============  ===============================================================================
   Port          Requirement
   ============  ===============================================================================
   ``clk``       The core's L2 clock, 1.05 GHz (952 ps). Setup uncertainty 30 ps and hold 8 ps
                 are in the block's constraints. The root clock gate stands beside the pin.
   ``pclk``      The APB clock, 100 MHz, asynchronous to ``clk``. No phase relation is assumed.
   ``rst_n``     Asynchronous assertion, held low for at least three ``clk`` cycles. It resets
                 the AXI link too, so the mesh stop's AXI port must take this same ``rst_n`` as
                 its ARESETn. It also gates the three AXI valids directly.
   ``presetn``   The APB bridge's reset, held low for at least three ``pclk`` cycles.
   ============  ===============================================================================

Either reset may be applied alone. ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid`` fall with ``rst_n`` itself, within 477 ps of the pin. After
``rst_n`` rises the block takes three ``clk`` edges to leave reset and then
256 cycles to sweep its tags, and the three valids and ``trig_ready`` stay
low until the sweep ends. Nothing is outstanding on the AXI link when the
sweep ends, because the mesh stop's port was reset by the same ``rst_n``.
An APB access in that time ends at once with ``apb_pslverr``. A reset of the
pclk domain alone leaves the clock domain and its traffic running. The
Zaurak-TPF Interface, Section 8, gives the APB outcomes under each reset.

The clock reaches the registers through the block's own tree. Table 3 gives
the mean clock arrival at the registers after the clock pin, measured on
the final layout of run 80 (commit a805d36) with its extracted parasitics.
The port budgets of Section 5 count from this arrival.

.. table:: Table 3. Mean clock arrival at the registers (run 80)

   ======  ===========  ===========  ===========  =========
   Clock   SS           TT           FF           Registers
   ======  ===========  ===========  ===========  =========
   clk     498.9 ps     358.9 ps     278.7 ps     18,170
   pclk    97.8 ps      71.6 ps      56.7 ps      86
   ======  ===========  ===========  ===========  =========

L2 controller
=============

The L2 controller sends a trigger for every demand miss (``trig_hit`` = 0)
and for the first demand hit on a line that this block prefetched
(``trig_hit`` = 1). The L2 must therefore keep one bit per line that marks a
prefetched line not yet hit, set when the line is filled on a prefetch and
cleared on its first demand hit. ``trig_addr`` is the physical line address
(byte address bits [51:6]). The block takes at most one trigger every two
cycles. A trigger that is not taken may be dropped by the controller, since
the block needs no trigger to stay consistent.

Each prefetch gives a line address and ``pf_tag``, the index of the stream
engine that issued it. The controller may use the tag for statistics or for
per-stream throttling, and need not return it. A prefetch of a line already
present or in flight is discarded by the controller. Holding ``pf_ready`` low
loses no prefetch and stops the streams for as long as it is low.

Port budgets
============

Table 4 gives the budgets that the block's constraints assume. Each is the
external share of the input or output delay, counted from the mean clock
arrival at the block's registers (Table 3), in the functional mode, and the
block keeps the rest of the period less the setup uncertainty. The
neighbour's own registers must see their clock at that same arrival, so the
top's clock tree must balance its leaves against the block's clock pin plus
that arrival. Every input is assumed driven by a BUFx2_ASAP7_75t_R and
every output loaded with 10 fF. The minimum input and output delay is 0
for every group.

.. table:: Table 4. Port budgets

   =============  ================  ================  ===========================================
   Group          External          Inside the block  Neighbour
   =============  ================  ================  ===========================================
   Trigger        380 ps            542 ps            L2 controller, abutting
   Prefetch       380 ps            542 ps            L2 controller, abutting
   AXI4           475 ps            447 ps            Mesh stop, beyond the L2 tags
   Fill in        430 ps            492 ps            L2 fill source
   Fill out       430 ps            492 ps            L2 data array
   APB            4 ns              5.97 ns           APB bridge, ``pclk``
   =============  ================  ================  ===========================================

The only path from an input to an output is ``rst_n`` to the three AXI
valids, through one gate each, bounded at 477 ps inside the block.
``axi_rready`` and ``pf_valid`` come from flops. Table 5 gives how much of
each inside budget the Liberty view of run 80 uses at the slow corner, for
the worst port of each group. Each figure is the view's setup time or
clock-to-output delay, read at 10 ps slews and a 10 fF load and moved to the
mean clock arrival of Table 3. Ports tied to a constant or not read (71, the
same as the sign-off configuration allows) have no arc and are left out.
The view also holds the arc from ``rst_n`` to each of the three valids,
232 ps at the slowest at these slews and load, against the bound of 477 ps.

.. table:: Table 5. Inside budgets used by the timing view (run 80, SS)

   ============  ======================  ========  ========
   Group         Worst port              Used      Budget
   ============  ======================  ========  ========
   Trigger in    ``trig_valid``          321.3 ps  542 ps
   Trigger out   ``trig_ready``          251.8 ps  542 ps
   Prefetch in   ``pf_ready``            449.7 ps  542 ps
   Prefetch out  ``pf_tag[2]``           261.6 ps  542 ps
   AXI4 in       ``axi_rid[1]``          375.4 ps  447 ps
   AXI4 out      ``axi_wdata[165]``      321.7 ps  447 ps
   Fill in       ``fill_in_data[222]``   304.1 ps  492 ps
   Fill out      ``fill_out_data[96]``   269.4 ps  492 ps
   APB in        ``apb_penable``         328.0 ps  5.97 ns
   APB out       ``apb_prdata[4]``       314.4 ps  5.97 ns
   ============  ======================  ========  ========

At the fast corner the same view holds every port to a minimum delay of 0
from the mean arrival with at least 20.1 ps to spare (``axi_rlast``).
The figures include the 5% on-chip variation of the block's constraints.

Fill bus
========

The L2 data array's fill bus, 576 bits of data and ECC and 16 bits of
control, passes west to east through the block in exactly two flop stages
with no reset. It adds exactly two ``clk`` cycles of latency, and beats
pass through any reset of the block. ``fill_in_ctrl[0]`` marks a beat.
``fill_out_ctrl`` is ``fill_in_ctrl`` of two cycles before in every cycle,
and ``fill_out_data`` is valid only when ``fill_out_ctrl[0]`` is set. Stage
1 stands in a column by the west edge and stage 2 in a strip by the east
edge, and the 200 um between them is one full clock period on M6.

AXI port
========

The AXI4 master issues only INCR bursts of 32-byte beats, with 4-bit IDs,
52-bit addresses and full write strobes. It has no AxLOCK, AxCACHE, AxPROT,
AxQOS, AxREGION or user signals, and the mesh stop supplies its own defaults
for them (normal, non-secure data access). The block accepts responses out
of order across IDs. The IDs, lengths and ordering rules are in the
Zaurak-TPF Interface, Section 3.

Supply and bumps
================

The block takes VDD and VSS only, from bumps over it, and has no supply
pins on its edges. The bumps of both rails lie on one array with a 50 um
pitch, centred on the die, with the rails alternating along rows and
columns, so the four nearest neighbours of every bump belong to the other
rail. Table 6 gives the bump positions in block coordinates, 12 bumps a
rail. The chip's bump array must be aligned with the block so that these
positions carry VDD and VSS bumps, each with a 16 um pad. The pattern
repeats every 100 um, so blocks placed at a pitch that is not a multiple
of 100 um each need the chip's array aligned to them.

.. table:: Table 6. Bump map

   ====================  ===========================  ===========================
   Rows, y (um)          VDD columns, x (um)          VSS columns, x (um)
   ====================  ===========================  ===========================
   9.375, 109.375        8.542, 108.542, 208.542      58.542, 158.542, 258.542
   59.375, 159.375       58.542, 158.542, 258.542     8.542, 108.542, 208.542
   ====================  ===========================  ===========================

Under each bump column lie five M9 straps and under each bump row six M8
straps, 1.6 um wide on a 4 um pitch, VDD and VSS alternating. One M8 pair
runs midway between neighbouring rows and two M9 pairs between
neighbouring columns. The top must connect each bump to the M9 straps of
its own rail under its pad and nothing else. M8 and M9 over the block
carry only the block's own grid, and nothing of the chip may route over
the block on M1 to M9.

The static drop limit is 3% per rail at 1.25 times full load, from the
bumps to the cells, and the block and the levels above it share it, since
their drops add. Table 7 gives the block's own share, measured from its
bumps by the sign-off ir check of run 78 at full load and scaled to 1.25
times full load, since static drop is linear in current.

.. table:: Table 7. Static drop and the share left to the levels above (run 78)

   ====  ==============  ================  =====================  ================
   Rail  Full load       1.25 x full load  Left of 3% at 1.25 x   Of 0.70 V
   ====  ==============  ================  =====================  ================
   VDD   1.72%           2.14%             0.86%                  6.0 mV
   VSS   1.55%           1.93%             1.07%                  7.5 mV
   ====  ==============  ================  =====================  ================

The block's limit at full load is 2.4% (3% at 1.25 times), which both rails
meet. The package, the bumps and the top's grid together may therefore drop
no more than 0.86% on VDD and 1.07% on VSS at 1.25 times full load. The
worst points are chunk macros by the north edge (streams 6 and 2).

Power
=====

The power of one block at the typical corner, from the workload runs of
the testbench on the netlist of |power_run|, is given in Table 8 together
with that of the 96 blocks of the part. Totals include the SRAM macros,
whose views are typical-only, so they are estimates. The Zaurak-TPF Power
document gives the figures by group and unit.

.. table:: Table 8. Power at the typical corner (|power_run|)

   =========  ======================  ======================  ======================
   Load       One block, total        One block, std cells    96 blocks, total
   =========  ======================  ======================  ======================
   Full       |workload_total|        |workload_cells|        |workload_total_96|
   Partial    |partial_total|         |partial_cells|         |partial_total_96|
   Idle       |idle_total|            |idle_cells|            |idle_total_96|
   =========  ======================  ======================  ======================

Scan
====

Every flop is a scan flop, in 32 chains on ``scan_in[31:0]`` and
``scan_out[31:0]``. In shift mode (``scan_en`` = 1) the tester drives
``clk`` and ``pclk`` at 10 ns (100 MHz), every clock gate is open and
every SRAM is disabled. ``scan_en`` must be held low in functional mode.
The chains are stitched after placement, so their order is delivered with
the netlist. Table 9 gives the chains of run 80.

.. table:: Table 9. Scan chains (run 80)

   ==========  =====  =========================
   Chains      Clock  Length (flops)
   ==========  =====  =========================
   0 to 30     clk    586 to 587, 18,170 in all
   31          pclk   86
   ==========  =====  =========================

Each scan flop drives the next from its QN output, so a chain of odd
length delivers the shifted pattern inverted.

Registers
=========

The APB register map, with every field, reset value, clamp, access type
and the outcome of an access in reset or in the sweep, is given in the
Zaurak-TPF Interface, Section 6. Software sets INDEX_BASE, INDEX_SIZE,
LOG_BASE and LOG_SIZE while CTRL is 0, then sets CTRL.learn and
CTRL.prefetch. After ``rst_n`` the registers hold their reset values, with
learning and prefetching on and the log at 4 GiB.

Known limits
============

The block is not signed off. On the present RTL every check of the
sign-off command has passed (runs 79 to 82), but no single whole run
has given a verdict, since one takes six hours or more on this design.
The targets in Table 10 stay open. Table 10 gives them with their
figures and the run that measured each.

.. table:: Table 10. Known limits

   ================================  ==============================================================
   Limit                             Figure
   ================================  ==============================================================
   Lone active stream                With one, two and three active streams a stream waits up to
                                     83, 49 and 25 cycles between prefetches at a read latency of
                                     100 cycles, and 183, 151 and 127 at 200, against 1, 2 and 3
                                     cycles (``make stream-rate`` at commit 95028ff, the same as
                                     at 91b9aa6). A 32-entry chunk per memory round trip cannot
                                     carry that rate
   Region utilization                The west strip's fenced logic region and its north part each
                                     fill 66.2% of their free area against 65% (run 80)
   Timing before the ECO stage       The routed design of runs 78 and 80 misses setup by 33.3 ps at
                                     SS in the functional mode, on AXI and row-data paths. The ECO
                                     stage repairs it, and the sign-off timing of the final layout
                                     has +7.5 ps of setup slack at SS and +8.6 ps of hold slack at FF
   Scan outputs after reset          In the four-state reset simulation of the final netlist of
                                     run 80, ``scan_out[17]`` and ``scan_out[21]`` stay unknown
                                     after the sweep. Their chains end on flops that reload after
                                     the reset from state that has none. No other output is
                                     unknown
   Macro models                      The SRAM and register file views are typical-only, so their
                                     timing at SS and FF and every power figure with macros is an
                                     estimate
   ================================  ==============================================================

The figures of Table 10 are those of run 80's layout. Its clock tree
meets the specification's targets: skew of 47.9, 41.0 and 39.4 ps at SS,
TT and FF, an insertion delay of 548.8 ps at SS and 42.4 ps of clock pin
slew at TT at most.

Two limits of earlier runs are closed. The DRC markers at the macros' M4
pin edges (332 in run 24) came from the macros' LEF shapes in the GDS.
With the macros written as empty cells the sign-off deck found no marker
on the layout of run 25. Partial-load standard-cell power, 44.56% of full
load in run 34, is 39.25% against 40% in the sign-off power runs of run 80
(13.76 of 35.05 mW, idle 1.63%). Timing before the ECO stage was met in
run 28 (+27.1 ps setup, +4.8 ps hold), but not in run 34 (hold -3.9 ps)
or runs 45, 78 and 80, so it is listed in Table 10.
