==============================
Runs 09 to 13: trials not kept
==============================

Each of these runs tried one change against run 08 (netlist of 01:57)
and judged it at global routing. None was kept, and the settings went
back after each.

1. Trials
=========

The table lists the trials and what they gave, against 1,439
overflowing edges and a WNS of -118.3 ps in run 08.

====  ===========================================  =========  ==========  ==========
Run   Change                                       GR edges   WNS (ps)    TNS (ps)
====  ===========================================  =========  ==========  ==========
09    Cells on the row-data pins fenced in the     15,258     -282.6      -22,426
      12 um band above the field
10    No M2 or M4 routes in the die margin under   1,320      -280.9      -2,309
      the field
11    LVT clock buffers                            2,011      -228.1      -3,539
12    Macros moved so that a track crosses every   515        -183.4      -2,420
      pin
13    A 3 um gap between the two tag pairs         2,709      -124.8      -604
====  ===========================================  =========  ==========  ==========

2. Findings
===========

Run 09 drew all the read and write data of the ways into a band 12 um
high, and its lower edge overflowed (up to 152% at y = 83 um).

Run 10 showed that 1,146 of the overflow in the field lay in the 2.2 um
die margin under the macros, where M2 and M4 pass below the field. Its
routes moved to M6 and the timing got worse, so the margin stays open.

Run 11 lowered the clock insertion from 423 to 614 ps to 361 to 521 ps
and the spread from 191 to 160 ps, but gave more overflow and a worse
WNS at global routing. It may be worth another try once routing is
clean.

Run 12 was kept in part. Its macros were moved until a track crossed
each pin, but a track at the edge of a pin was not enough: detailed
routing still found no access to 780 pins of the tags, filters and log
macros (no access point). Run 14 puts the track through the pin's centre.

Run 13 did not reduce the overflow over the tag macros.

The spread between runs that differ little (515 to 2,709 edges for
runs 12 and 13) shows that single global routes at this density are
noisy. No trial was repeated with another seed.
