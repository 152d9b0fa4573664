============================================
Run 01: global route of the fenced floorplan
============================================

This run took the first floorplan through placement, the clock tree
and global routing. It is the starting point of the layout work and
stopped at global routing.

1. What was run
===============

The netlist of 72,516 cells was scan-swapped and placed in a core of
266.8 x 166.9 um at 62% utilization. Four fences held their units by
instance name: ``west_north`` (``u_axi``, ``u_logapp``, ``u_regs``,
``u_apb``), ``west_south`` (fill stage 1), ``east_strip`` (fill stage
2) and ``match`` (``u_match``), the last in the cluster box between the
two chunk rows. Placement, the clock tree and its timing repair ran,
then global routing with a uniform layer adjustment of 0.25.

2. What failed
==============

Global routing ended far from closing.

The router reported 63% of the die over capacity, up to 768% near
(204.1, 163.0) um, with 119,735 gcell edges short of free tracks, and
its report listed 20,000 overflowing edges, its maximum.

The congestion report lists at most 20,000 edges, so the count is a
floor. Binned by 20 um, the overflow sits in narrow columns along the
fence edges: x = 40 to 60 um (the east edge of ``west_north``, 47.2 um
on the die), and x = 120 to 160 um and 180 to 220 um (the west and east
edges of the match fence, 139 and 207 um). The inside of the match
fence shows almost none. The nets in the worst gcells at the west
strip edge are AXI data ports (``axi_rdata``, ``axi_wdata``), anonymous
logic and ``scan_en`` buffers.

3. Diagnosis
============

The synthesized netlist is flat. Of its 72,516 cells only the 18,818
registers and the clock gates keep a unit's name, and 52,232 are
anonymous (``_073532_``). The fences took their members by name, so
each fence held registers alone and its next-state logic stood outside
it. The match fence held 6,742 registers at 72% of its free area with
a hole in the middle, and its comparators formed a ring around it.
Every register input and output then crossed a fence edge, and the
ring of logic overflowed both edges. The port buffers and the scan
enable buffers joined no fence either and stood outside the west strip,
so each AXI bit crossed its edge twice. ``west_south`` kept only the
fill stage 1 registers (9.4% of its area) while the north band was
full.

The second placement also ran with ``-skip_io``, which turns off the
timing and routability aims of the placer, so the placement was neither
timing- nor routability-driven. The placed WNS of -952 ps was the match
loop (``u_trigger.m_addr`` to the comparators and into
``u_stream_gen[s].u_stream``), with 136 ps buffers on long wires to
the stream engines.

Two placements from the same floorplan at 4 threads gave bit-identical
DEF files (the same WNS of -953.8 ps). The earlier difference between
-951.6 and -953.8 ps came from changed inputs between the runs: the
netlist and the scan scripts were rewritten in between. The seeds of
the placer and router are now set in the settings all the same.

4. Fix that followed
====================

Fence members are found by connectivity (run 02). The placement is
timing- and routability-driven, the pins being fixed by the floorplan.
Global routing gets an adjustment by layer.

5. Figures
==========

The figures of this run are given below (the stage reports of the
flow).

================  ==========  ===========  ==========  ==============
Stage             WNS (ps)    TNS (ps)     Hold (ps)   Utilization
================  ==========  ===========  ==========  ==============
Placed            -953.8      -5,190,337   6.8         64.0%
Clock tree        -78.9       -4,742       1.3         67.1%
Global route      not run     not run      not run     >= 20,000 edges
================  ==========  ===========  ==========  ==============

Detailed routing was not started.
