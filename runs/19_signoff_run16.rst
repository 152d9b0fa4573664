===========================================
Run 19: whole sign-off of run 16's database
===========================================

The sign-off command ran whole, in both modes and every group, on the final
database and GDS of run 16 (netlist of the frozen RTL), with the
configuration of commit 392f346 and the bench of commit 5b3e2c0. It is the
first whole run of the block. The layout it judged predates the per-corner
ECO of run 18, so its timing is that of run 16's ECO.

1. Verdicts
===========

The checks that passed are listed first, then those that failed.

.. code-block:: text

   PASS  lock, placement, size, grid, design, equiv, lvs, coverage, rtl,
         bench, parasitics, corners, gatesim, power, macros, routing
   N/A   rebuilt, frozen, antenna (the kit has no antenna rules)
   FAIL  structure    27 constant outputs not listed (AXI address and length bits)
   FAIL  crossings    2534 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 2009 pins over; worst clockgate$_851/SE 1.123 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.1334 ns, 30 of 39833 endpoints miss
                      hold/func/FF: -0.04636 ns, 18 of 39829 endpoints miss
   FAIL  ir           drop/VDD: 4.1556 % (at most 2.4), 29.1 mV at u_stream_gen[2].u_stream.u_chunk.u_macro
                      drop/VSS: 3.4893 % (at most 2.4), 24.4 mV
   FAIL  drc          rule/M4.S.2: 262, rule/M4.W.5: 86; stock blocks have none
   FAIL  mutants      the pending row was stale: 28 of 30 and 18 of 20 were caught

The timing audit of the constraints (sdc, constrained, exceptions, clocks)
was still running after 60 minutes of this record's writing and is not
reported here.

2. Causes and fixes
===================

Structure and crossings failed on configuration alone. The constant AXI
outputs (the low five address bits, the upper length bits and AWID bits 3 to
1) are constant by design and are now listed with their reasons, and every
crossing that the check drafted is listed with its scheme: the two reset
synchronizers, the three synchronized handshake levels, and the held APB
address, data, read data and error as qualified data.

The setup and hold misses came from an ECO that repaired against wires the
timer never saw (run 18 gives the cause); run 18's ECO leaves -30.7 ps on
three endpoints at the slow corner with hold met. The slew failures are all
on the scan enable tree, which the stitch builds after placement and no
repair step revisits. The IR drop is worst by the north edge, 18 um from the
nearest bump row, where a chunk macro's current reaches the M8 straps over
thin M5 and M6 straps; the grid above M7 has straps only under the bump rows
and columns. The DRC markers lie where macros stand back to back (row-data
pairs 0.074 um apart) and at tag macro pins.

3. Power and own checks
=======================

The power check gave the full-load figures below. The partial load was run
the same way with ``-D workload=partial``; the idle run on this database
stopped on a configuration error (a macro power entry of zero).

================================  ===========  ===========
Figure (mW)                       Full load    Partial
================================  ===========  ===========
Total                             130.38       82.44
Macros, Liberty and macro_mw      89.02        63.66
Standard cells                    41.37        18.78
Clock                             15.18        not read
================================  ===========  ===========

Partial-load standard-cell power is 45.4% of full load against 40%. The
three power runs were repeated on run 18's database with the corrected macro
power below: full load 106.26 mW of which 39.30 mW in standard cells,
partial 17.70 mW (45.05%), idle 0.72 mW (1.84%). The macro
estimates were then set from this run: each macro type's Liberty power in the
full-load run was read per instance, and only the row-data macros (0.13 mW
at the least-used way) stay below their 4.0 mW estimate, so macro_mw is 3.87
mW for them and zero for the other four types.

The project's own checks on the final netlist of run 18 gave the figures
below.

========================  =================  ======
Check                     Figure             Result
========================  =================  ======
Gated flops               99.73%             pass
SLVT share                11.55%             pass
SRAM idle enables         0                  pass
Four-state reset          0 unknown outputs  pass
Scan shift, 32 chains     0 bits wrong       pass
========================  =================  ======
