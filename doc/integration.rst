=====================================
Zaurak-TPF Temporal Prefetcher
=====================================

-----------------
Integration Notes
-----------------

.. sectnum::

Instances
=========

Zaurak-TPF is one hard block, ``zaurak_tpf``, placed beside each core's L2
controller, so the 96-core part carries 96 identical instances. The stream
count ``STREAMS`` is fixed at synthesis and reads back in the PARAM register.
The block is delivered as GDS, LEF, Liberty, a netlist, SPEF and SDC. Its
behaviour at the ports is given in the Zaurak-TPF Interface and its design in
the Zaurak-TPF Temporal Prefetcher Specification.

Every instance needs its own index table and log in DRAM, at addresses that
no other instance uses: 32 x 2^k bytes of index table and 8 x 2^m bytes of
log, with k = INDEX_SIZE and m = LOG_SIZE. Both are metadata only. No other
agent reads or writes them, so they need no coherence, and they keep their
contents through a reset of the block.

Clocks and resets
=================

Table 1 lists what the block needs from the chip's clock and reset network.

.. table:: Table 1. Clocks and resets

   ============  ===============================================================================
   Port          Requirement
   ============  ===============================================================================
   ``clk``       The core's L2 clock, 1.05 GHz. Setup uncertainty 30 ps and hold 8 ps are in the
                 block's constraints. The root clock gate stands beside the pin.
   ``pclk``      The APB clock, 100 MHz, asynchronous to ``clk``. No phase relation is assumed.
   ``rst_n``     Asynchronous assertion, held low for at least three ``clk`` cycles. The mesh
                 stop's AXI port must take this same ``rst_n`` as its ARESETn, so that the AXI
                 link is reset at both ends.
   ``presetn``   The APB bridge's reset, held low for at least three ``pclk`` cycles.
   ============  ===============================================================================

Either reset may be applied alone. After ``rst_n`` rises the block takes two
``clk`` edges to leave reset and then 256 cycles to sweep its tags, and
``trig_ready`` and every AXI valid stay low until the sweep ends. An APB
access in that time ends at once with ``apb_pslverr``. A reset of the pclk
domain alone leaves the clock domain and its traffic running. The Zaurak-TPF
Interface, Section 8, gives the APB outcomes under each reset.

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

Fill bus
========

The L2 data array's fill bus, 576 bits of data and ECC and 16 bits of
control, passes west to east through the block in exactly two flop stages
with no reset, so it adds two cycles of latency and passes beats through any
reset of the block. ``fill_in_ctrl[0]`` marks a beat. ``fill_out_ctrl`` is
``fill_in_ctrl`` of two cycles before in every cycle, and ``fill_out_data``
is valid only when ``fill_out_ctrl[0]`` is set. The input pins are on the
west edge and each output pin at the same height on the east edge, on M6.

Port budgets
============

Table 2 gives the budgets that the block's constraints assume. They are input
and output delays against the mean clock arrival at the port registers, in
the functional mode. Every input is assumed driven by a BUFx2_ASAP7_75t_R and
every output loaded with 10 fF.

.. table:: Table 2. Port budgets

   =============  ================  ================  ==========================================
   Group          Edge              Input and output  Neighbour
   =============  ================  ================  ==========================================
   Trigger        North             380 ps            L2 controller, abutting
   Prefetch       North             380 ps            L2 controller, abutting
   APB            North             4 ns              APB bridge, ``pclk``
   AXI4           West, north part  475 ps            Mesh stop, beyond the L2 tags
   Fill in        West, south part  430 ps            L2 fill source
   Fill out       East, south part  430 ps            L2 data array
   =============  ================  ================  ==========================================

No path runs combinationally from an input to an output of the block, and
``axi_rready`` and ``pf_valid`` come from flops. The Zaurak-TPF Temporal
Prefetcher Specification, Section 16.4, gives the pin edges and layers.

AXI port
========

The AXI4 master issues only INCR bursts of 32-byte beats, with 4-bit IDs,
52-bit addresses and full write strobes. It has no AxLOCK, AxCACHE, AxPROT,
AxQOS, AxREGION or user signals, and the mesh stop supplies its own defaults
for them (normal, non-secure data access). The block accepts responses out
of order across IDs. The IDs, lengths and ordering rules are in the
Zaurak-TPF Interface, Section 3.

Power
=====

The block takes VDD and VSS only, from bumps over it. Each rail's bumps lie
on a 50 um square grid with the VSS columns 25 um east of the VDD columns,
and the pattern of both rails is centred on the block. The chip's bump array
must therefore be aligned with the block so that these positions carry VDD
and VSS bumps. M8 and M9 over the block carry only the block's own supply
grid, and nothing of the chip routes over it on M1 to M9.

The static drop limit of 3% per rail at 1.25 times full load applies from
the bumps to the cells, which is the block's share. The drop in the package
and the bumps is the chip's.

Scan
====

Every flop is a scan flop, in 32 chains on ``scan_in[31:0]`` and
``scan_out[31:0]``. Chain 31 holds the pclk domain and chains 0 to 30 the
clock domain. In shift mode (``scan_en`` = 1) the tester drives ``clk`` and
``pclk`` at 10 ns, every clock gate is open and every SRAM is disabled.
``scan_en`` must be held low in functional mode. The chains are stitched
after placement, so their order is given with the delivered netlist.

Registers
=========

The APB register map, with every field, reset value, clamp and access type,
is given in the Zaurak-TPF Interface, Section 6. Software sets INDEX_BASE,
INDEX_SIZE, LOG_BASE and LOG_SIZE while CTRL is 0, then sets CTRL.learn and
CTRL.prefetch. After ``rst_n`` the registers hold their reset values, with
learning and prefetching on and the log at 4 GiB.
