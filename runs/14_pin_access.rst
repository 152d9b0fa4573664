===================================================
Runs 14 and 15: macro pin access and detailed route
===================================================

Both runs used the netlist of 68,050 cells (01:57) and the scratch copy
of the scan stitch (run 03). They were the first to reach detailed
routing.

1. Pins on track centres (run 14)
=================================

Every macro pin is an M4 square as wide as an M4 wire. Run 12 had
moved the macros until a track crossed each pin, which also took
tracks at a pin's edge, and the router still found no access to 780
pins. The floorplan now moves each macro down by whole database units
until an M4 track runs through the centre of every pin, and the
floorplan check counts the pins that no track serves. On the floorplan
of run 08 the check fails, as it must:

.. code-block:: text

   FAIL macro u_issue.g_bank[0].u_filter.u_macro has 79 pins that no routing track crosses
   FAIL macro u_logapp.g_buffer[0].u_staging.u_macro has 208 pins that no routing track crosses

Detailed routing of run 14 then passed pin access, but stopped after
four rounds with 6,627 violations.

The router stopped after four rounds with 6,627 violations, 2,848 at the
north chunk row and 2,863 at the south one, most of them M4 end-of-line
keep-out and on-grid rules.

Each of the eight turned chunk macros had one RightWayOnGridOnly
marker on every one of its 152 pins. Turned a quarter, a chunk puts all
its M4 pins side by side on one M4 line, where no M4 wire can reach a
pin without breaking the end-of-line rules of its neighbours.

2. Upright chunks (run 15)
==========================

The chunks stand upright (MY) in the same two rows, each with its pins
facing east into the gap before the next, and the turned macro grid of
the supply is gone. The lower row moved from y = 98.0 to 97.2 um, which
lies on both the row and the M4 track grid. The filler list now takes
the fillers of every threshold flavor: the first routed run stopped at
a message that no fillers were found for the LVT rows.

Global routing reported 4,114 overflowing edges (0 gcell edges short of
free tracks). This is above the start rule of the route stage, and the
detailed route was started by hand from a copy of the flow whose limit
was raised, to learn whether the router closes at this density. It
did, nearly:

.. code-block:: text

   first call:  5593, 1505, 439, 197, 272  ->  272 violations after 6 rounds
   second call: 181, 969, ..., 6, 3, 1, 0, 7 ->  7 violations after 28 rounds (19 minutes)

The seven markers are M1 to M4 spacing between the obstructions of
macros placed side by side (way 1 and way 2 of each row-data half, and
tags 1 and 2), which the rounding of their widths to the site grid
left 0.01 to 0.02 um apart. The floorplan now widens each macro's slot
by one site. The route stage calls the router a second time when
violations remain, as was done here.

3. Figures
==========

The table gives the figures of run 15 by stage. Timing after routing
is on extracted parasitics, at the slow corner only.

===================  ==========  ==========  ==========  ===========
Stage                WNS (ps)    TNS (ps)    Hold (ps)   Other
===================  ==========  ==========  ==========  ===========
Placed               -163.0      -10,615     -9.1        64.8%
Clock tree           4.6         0           9.6         68.1%
Global route         -165.6      -629        -37.9       4,114 edges
Detailed route       58.0        0           -64.5       7 DRC
===================  ==========  ==========  ==========  ===========

The hold TNS after routing was -10,088 ps. Timing at the fast corner
was not read after routing.
