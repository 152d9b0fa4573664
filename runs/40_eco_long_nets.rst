==========================================================
Runs 40 and 41: slow loads of long routed nets in the ECO
==========================================================

The whole sign-off of run 34 (run 37) failed its electrical check on one
pin in both modes:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew36599/A 0.3305 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst load_slew36599/A 0.3216 ns (at most 0.32)

1. Cause
========

``load_slew36599`` is a buffer of the scan enable tree. Its driver
``load_slew24949`` (BUFx8) stands at (169, 102) um and reaches it at
(242, 26) um and one scan flop at (167, 22) um, about 80 um each, with
46 fF of wire. The ECO stage found this pin and one other in each of its
last four rounds, and the repair reported the same driver each time:

.. code-block:: text

   ECO round 4: slow setup 24.7 ps, fast hold 10.4 ps, 2 pins over slew
   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 7 driver(s) or their loads, such as load_slew24949/Y.
   ECO round 6: slow setup 24.5 ps, fast hold 10.3 ps, 2 pins over slew

Slew repair resizes and buffers but cuts no routed net for its length, so
a load at the end of a long routed wire stays slow whatever the driver's
size.

2. Fix
======

Each ECO round now reads the pins over their slew limit, with the scan
enable's case analysis lifted as for the repair, and puts a buffer half
way between the driver and each input still over its limit. A buffer
beside the load was tried first and left the same two pins over in all
six rounds, since the long wire then ends at the new buffer's input.

Run 40 is run 34 with this ECO stage, from run 34's routed design:

=============================  ================  ================
Figure                         Run 34            Run 40
=============================  ================  ================
ECO rounds                     6 (limit)         4
Pins over slew, last round     2                 0
Buffers half way               none              42
Final setup / hold ps          +24.3 / +10.3     +16.7 / +10.2
Final instances                102,556           102,442
Clock pins over 60 ps, TT      7 (76.6 ps)       7 (75.2 ps)
Skew, SS ps                    116.7             115.6
Insertion delay, SS ps         548.4             547.5
West strip logic region        66.2%             66.3%
=============================  ================  ================
