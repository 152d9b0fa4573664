===================================================
Run 00: trial synthesis and the stream count
===================================================

The whole RTL was synthesized at the SS corner (0.63 V, 100 C) against the
functional constraints at 952 ps, with the project's synthesis settings
(registers kept, inferred clock gates below the RTL's own, RVT, LVT and SLVT).
The first synthesis ran on the RTL of commit 1009d87. The stream count was then
judged on the RTL of commit c89718e, whose lookahead queues hold signatures,
with the parameter STREAMS set from 6 to 10 in copies of the synthesis script.

1. First synthesis
==================

The first netlist at the planned eight streams had the figures below.

==========================  ==============
Figure                      Commit 1009d87
==========================  ==============
Cells                       72,516
Registers                   18,818
Area, cells and macros      25,748 um2
Macro area                  14,676 um2
Worst slack (estimate)      -93 ps
==========================  ==============

The match unit alone held 35,800 cells. Its lookahead queues were cut to 32-bit
signatures (Specification, Match unit), which gave commit c89718e.

2. Stream count
===============

Each stream adds about 5,000 cells, as the table shows.

=========  ========  ==========  ===============
STREAMS    Cells     Registers   Area (um2)
=========  ========  ==========  ===============
6          58,878    15,704      23,181
7          63,938    16,939      24,081
8          68,050    18,169      24,936
9          73,427    19,411      25,809
10         78,246    20,646      26,650
=========  ========  ==========  ===============

On the earlier netlist, placement added 21% to the synthesized cell count in
repair buffers, not counting taps (95,059 instances with 7,300 taps at
placement, from 72,516 cells). At that ratio eight streams give about 82,000
placed cells and seven about 77,500, so both lie near the planned 80,000.
STREAMS stays at 8: it is the planned value, it keeps the specification's 24
macros, and its distance from 80,000 is the smaller of the two. These are
estimates from synthesis and one placement; the placed figures of later runs
replace them in the table of runs.
