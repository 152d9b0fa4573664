==================================================
Run 45: parasitic estimates against extraction
==================================================

Run 45's routed design misses setup at the tag macros' address inputs
by 39.2 ps on its extracted SPEF, where the global route estimate of the
same netlist had given those paths between 7.7 and 20.0 ps more slack.
This record compares the wire estimates that placement and global route
repair work from with the extraction, layer by layer, net by net and path
by path.

Everything below was read from run 45's own files (commit 95028ff, whose
flow and constraints equal those of 950d1a1): ``5_route.odb``,
``5_route.def`` and ``5_route.spef``, the last extracted with the
platform's rules by the route stage. ``make rc-correlation`` (commit
b075fe1) ran on them with ``THREADS=2`` at the slow corner alone. It sums
each net's routed wire per layer and its vias per cut from the DEF, reads
each net's wire capacitance and total resistance from the SPEF, and
estimates the same database with ``estimate_parasitics -placement`` and
``-global_routing`` on the platform's ``setRC.tcl`` values, as
``read_constraints`` and the clock tree stage set them. The routed
database still holds the global route guides of all 93,466 nets with
wire, and its global route estimate gives the stage's own figure (setup
-98.75 ps against -98.7 in the global route stage's figures). Couplings
are counted to ground, as the timer reads them.

1. Values per layer
===================

The fit covers the 23,176 signal nets with 10 um of routed wire or more,
1,162 mm of the 1,366 mm routed. Capacitance is fitted against the
routed length of each layer, resistance against the lengths and the via
count of each cut. The fit reports:

.. code-block:: text

   Fit over 23176 signal nets with 10 um of wire or more, rms error per net C 16.1%, R 0.1% (fF/um, ohm/um)

The table gives the platform's values, the fitted ones and their ratio. The guide column is the global route estimate's
capacitance per routed um of the layer over the platform's value, that
is the length of the guides against the routed wire.

======  =======  ======  ======  ======  =====  ======  ======  =====  =====
Layer   Wire mm  Share   C plat  C fit   Ratio  R plat  R fit   Ratio  Guide
                         fF/um   fF/um          ohm/um  ohm/um
======  =======  ======  ======  ======  =====  ======  ======  =====  =====
M1      0.00     0.0%    0.0000  none    none   70.42   none    none   none
M2      94.11    8.1%    0.1845  0.2222  1.20   46.23   29.72   0.64   1.30
M3      185.40   16.0%   0.1540  0.1759  1.14   36.33   31.28   0.86   1.15
M4      217.08   18.7%   0.1894  0.2162  1.14   20.31   18.03   0.89   1.19
M5      246.02   21.2%   0.1716  0.1929  1.12   19.30   18.99   0.98   1.07
M6      284.35   24.5%   0.1761  0.2215  1.26   11.86   11.88   1.00   1.39
M7      134.81   11.6%   0.1470  0.1591  1.08   12.53   12.51   1.00   1.14
======  =======  ======  ======  ======  =====  ======  ======  =====  =====

The via resistances fit the platform's within 1%:

======  ========  ============  ===========
Cut     Vias      Platform ohm  Fitted ohm
======  ========  ============  ===========
V1      138,312   17.20         17.15
V2      229,224   17.20         17.01
V3      133,895   17.20         17.04
V4      99,941    11.80         11.66
V5      87,887    11.80         11.66
V6      69,558    8.20          8.08
======  ========  ============  ===========

The extracted resistance is the sum of per-layer and per-via values to
within 0.1% on every net. It equals the platform's on M5 to M7 and on
the vias, and lies below it on M2 (0.64), M3 (0.86) and M4 (0.89). The
capacitance lies 8 to 26% above the platform's on every layer, most on
M6 (1.26), the horizontal layer over the row-data field that the fill
bus shares with the crossing read data of the ways, and on M2 (1.20).
It scatters by 16% rms per net, since coupling depends on the neighbours.
A trial fit outside the script, with a term per via and per pin, lowered
the layer values by 4 to 9% and gave each via 0.03 fF. The estimates
have no via capacitance, so the values without those terms are the ones
to use.

2. Estimates against extraction
===============================

The totals below are taken over the nets that all three sources have,
88,567 signal and 2,980 clock nets.

==============  ==============  ==============  ==============  ==============
Source          Signal C        Signal R        Clock C         Clock R
==============  ==============  ==============  ==============  ==============
Extracted       249.06 pF       41.39 Mohm      9.52 pF         2.35 Mohm
Placement       x 0.738         x 0.931         x 0.951         x 0.812
Global route    x 1.039         x 1.057         x 1.171         x 1.146
==============  ==============  ==============  ==============  ==============

The placement estimate holds 26% too little signal capacitance for two
reasons. Its 0.1733 fF/um lies 13% below the 0.1996 fF/um that the fit
gives for the design's mix of layers, and the routed wire is 17.7% longer
than the estimate's own length (1,247.6 mm against 1,060.0 mm, taken as
each net's estimated capacitance over 0.1733 fF/um). The global route
estimate comes within 4% in total only because the guides are 7 to 39%
longer than the routed wire on each layer, which makes up for the low
values per um.

The placement estimate leaves out 1,919 routed signal nets: 70 port
nets, 1,061 nets that reach scan enable pins, which the constraints hold
constant, 591 tie cell outputs and 197 nets between buffers. The global
route estimate covers every net with wire.

Clock wire was estimated at 0.1497 fF/um and 14.10 ohm/um at placement.
These are neither the platform's ``set_wire_rc -clock`` values (0.1445
fF/um, 51.40 ohm/um) nor those of M5 (0.1716 fF/um, 19.30 ohm/um), which
the clock tree stage asks for with ``set_wire_rc -clock -layer M5``: the
estimates price clock wire from the clock layers' values. The tool notes
keep the message.

3. A dozen nets
===============

The nets are the four widest data nets of the worst routed path (from
``u_rst_sync.g_third.late$_DFF_P_`` to
``u_rowcache.g_way[1].u_tag.u_macro/addr_in[7]``), the two widest nets
of its capture clock, and the longest signal net that keeps 80% or more
of its wire on each of M2 to M7. Capacitance is given first.

========================  ========  ======  =================  ======  ======  ======
Net                       Role      Routed  Layers             C plac  C grt   C ext
                                    um                         fF      fF      fF
========================  ========  ======  =================  ======  ======  ======
net8544                   path      86.4    M6 74%, M7 23%     12.16   19.32   15.44
net6946                   path      75.9    M7 55%, M6 44%     12.19   15.28   12.23
net6307                   path      68.5    M6 58%, M7 15%     10.83   17.72   11.87
net18464                  path      53.6    M7 58%, M6 36%     3.76    11.82   8.95
_019990_                  capture   247.2   M6 55%, M7 43%     34.02   54.13   36.33
clknet_2_2__f__019990_    capture   157.7   M7 49%, M6 48%     21.14   33.47   26.01
net16112                  M2        139.3   M2 80%             22.98   44.87   26.94
_003249_                  M3        106.8   M3 88%             18.15   18.67   16.91
net16191                  M4        147.0   M4 81%, M2 11%     23.48   38.60   28.92
_018919_                  M5        264.1   M5 84%, M6 13%     6.61    52.32   55.13
_033732_                  M6        178.3   M6 84%, M5 13%     27.47   38.83   38.71
_019636_                  M7        136.8   M7 80%, M6 18%     7.00    28.05   27.22
========================  ========  ======  =================  ======  ======  ======

The resistance and the wire delay to the farthest load of the same nets
follow. The delays are the timer's, with the 5% late net derate.

========================  ======  ======  ======  ======  ======  ======
Net                       R plac  R grt   R ext   d plac  d grt   d ext
                          ohm     ohm     ohm     ps      ps      ps
========================  ======  ======  ======  ======  ======  ======
net8544                   2,360   2,083   1,565   19.52   20.67   13.06
net6946                   2,312   2,099   1,236   14.00   13.26   7.75
net6307                   2,271   3,712   2,029   7.22    11.26   4.83
net18464                  728     1,172   911     1.80    6.68    4.67
_019990_                  3,604   5,774   3,606   17.15   60.20   23.58
clknet_2_2__f__019990_    2,352   2,906   2,456   10.98   17.04   12.63
net16112                  4,311   3,704   5,114   47.31   71.01   64.80
_003249_                  3,411   3,675   3,832   29.85   30.84   30.79
net16191                  4,404   3,094   3,172   43.49   50.61   39.32
_018919_                  1,258   5,788   5,480   4.86    132.50  161.84
_033732_                  5,148   2,698   2,860   82.39   65.66   67.39
_019636_                  1,345   2,587   2,051   7.60    43.81   31.33
========================  ======  ======  ======  ======  ======  ======

On the data nets of the worst path, which run on M6 and M7, the
placement estimate takes 32 ohm/um where the wire has 12, so it gives
too much delay on three of the four nets despite too little capacitance.
The global route estimate gives them 25 to 49% more capacitance than
extraction. The long nets of M5 and M7 are detours: the placement
estimate finds 38 and 40 um of wire in them against 264 and 137 um
routed, and gives ``_018919_`` 4.9 ps of wire delay against 161.8 ps.
The guides already hold those detours. ``_019990_`` is the gated clock of
the row cache's unit gate (``u_rowcache.u_unit_gate``), 247 um on M6 and
M7 to its five tree buffers. The global route estimate gives it 49% more
capacitance and 60% more resistance than extraction, and 60.2 ps of wire
delay against 23.6 ps.

4. Path timing
==============

The table gives the slow corner setup slack of the 20 worst extracted
endpoints on each source, all on the same routed netlist.

====================================================  =========  ============  =========
Endpoint                                              Placement  Global route  Extracted
====================================================  =========  ============  =========
``u_rowcache.g_way[1].u_tag.u_macro/addr_in[7]``      4.22       -31.53        -39.23
``u_rowcache.g_way[2].u_tag.u_macro/addr_in[7]``      7.28       -22.16        -37.49
``u_rowcache.g_way[0].u_tag.u_macro/addr_in[7]``      30.39      -2.90         -15.98
``u_rowcache.g_way[2].u_tag.u_macro/addr_in[0]``      20.99      6.04          -13.93
``u_rowcache.g_way[1].u_tag.u_macro/addr_in[4]``      20.55      -0.91         -10.37
``u_rowcache.g_way[0].u_tag.u_macro/addr_in[4]``      28.04      6.85          -7.28
``u_rowcache.g_way[3].u_tag.u_macro/addr_in[4]``      29.90      3.55          -6.46
``u_rowcache.base_high_up[51]$_DFF_P_/D``             -0.32      17.57         -5.05
``u_rowcache.g_way[2].u_tag.u_macro/addr_in[3]``      33.66      24.08         0.28
``u_rowcache.g_way[0].u_tag.u_macro/addr_in[3]``      35.63      23.27         2.65
``u_rowcache.g_way[2].u_tag.u_macro/addr_in[4]``      37.95      25.50         7.93
``u_rowcache.g_way[3].u_tag.u_gate.u_icg/ENA``        41.00      8.06          11.94
``u_rowcache.base_high_up[49]$_DFF_P_/D``             16.00      35.62         14.59
``u_rowcache.g_way[3].u_tag.u_macro/addr_in[7]``      47.64      27.08         17.72
``u_rowcache.g_way[3].u_data_low.u_macro/wd_in[10]``  -6.74      23.90         19.42
``u_rowcache.g_way[0].u_tag.u_gate.u_icg/ENA``        51.30      11.66         19.51
``u_rowcache.ev_line[27]$_DFFE_PP_/D``                32.09      1.39          21.16
``u_rowcache.g_way[2].u_data_low.u_macro/wd_in[10]``  -0.72      25.60         23.67
``u_rowcache.fill_owner_same$_DFF_P_/D``              20.01      47.09         24.97
``u_rowcache.g_way[2].u_tag.u_gate.u_icg/ENA``        53.28      15.37         25.44
====================================================  =========  ============  =========

Over the whole design the sources read as follows. The worst endpoint of
each estimate is none of the extracted 20.

==============  ========  ========  =============================================
Source          WNS ps    TNS ps    Worst endpoint
==============  ========  ========  =============================================
Placement       -52.69    -60.46    ``u_fillpipe.stage2_data[214]$_DFF_P_/D``
Global route    -98.75    -826.58   ``u_axi.w_data_q[64]$_DFFE_PP_/D``
Extracted       -39.23    -135.78   ``u_rowcache.g_way[1].u_tag.u_macro/addr_in[7]``
==============  ========  ========  =============================================

The worst path splits into its launch and capture clock latency and its
data path as below:

==============  ===========  ============  ==========  ==========  ========
Source          Launch ps    Capture ps    Skew ps     Data ps     Slack ps
==============  ===========  ============  ==========  ==========  ========
Placement       507.77       478.48        29.29       845.14      4.22
Global route    566.37       547.57        18.80       891.47      -31.53
Extracted       520.16       463.87        56.29       861.54      -39.23
==============  ===========  ============  ==========  ==========  ========

The miss at the tag macros is clock skew. The capture clock of a tag
macro runs through three clock gates (the block gate, the row cache's
unit gate and the tag gate of the way), while the launching reset
synchronizer hangs on an ungated leaf. The routed design clocks the tag
macros 56.3 ps before the synchronizer, and the global route estimate
saw 18.8 ps of it, 37.5 ps too little. Its capture latency is 83.7 ps
too long against 46.2 ps on the launch side, and 36.6 ps of that lies in
the wire delay of the unit gate's net ``_019990_``. The same estimate
gives the data path 30 ps too much, which hid most of the skew, so the
global route repair saw this path at -31.5 ps and the other address
paths with slack to spare. Over the five worst address paths the skew
error is 37.5 to 44.9 ps. The placement estimate sees 29.3 ps of skew,
27.0 ps too little, and gives the data path 16.4 ps too little, so it
passed the worst path with 4.2 ps.

5. Fitted values tried
======================

The fit gives two candidates for each estimate. For placement, one
``set_wire_rc -signal`` value holds the layer mix of the fit per routed
um, and the other adds the 17.7% detour. For global routing, one set of
``set_layer_rc`` values is the fit itself, and the other is the fit
divided by each layer's guide ratio. Each was set on top of the
platform's values and the database estimated again. The table gives
WNS, TNS, and the mean and rms of the slack less the extracted one over
the 20 endpoints of section 4.

==============================================  ========  =========  ======  ======
Values                                          WNS ps    TNS ps     Mean    Rms
==============================================  ========  =========  ======  ======
Extracted                                       -39.23    -135.78    0.00    0.00
Placement, platform (32.32 ohm/um, 0.1733)      -52.69    -60.46     22.43   30.71
Placement, layer mix (19.15 ohm/um, 0.2000)     -12.72    -45.41     7.74    17.60
Placement, with detour (22.54 ohm/um, 0.2354)   -67.04    -467.14    -13.23  26.16
Global route, platform                          -98.75    -826.58    9.58    15.29
Global route, fitted per layer                  -203.91   -4,613.94  -10.75  19.90
Global route, fitted over the guide ratio       -46.65    -234.89    8.94    13.85
==============================================  ========  =========  ======  ======

The fitted values alone make the global route estimate far too
pessimistic, since its guides are longer than the routed wire. Divided
by the guide ratio, they bring WNS within 7.4 ps and TNS within 99 ps of
extraction, with the smallest error per endpoint. The worst path then
reads a skew of 28.5 ps (launch 548.88, capture 520.36 ps) and a data
path of 881.56 ps, so 27.8 ps of the 37.5 ps skew error remains. It lies
on the capture side, whose latency is still 56.5 ps above the extracted
463.87 ps, and a value per layer corrects the guides only on average.

At placement the detour factor, spread over every net, weighs most on
the long nets, and TNS falls to -467 ps. The worst endpoint is then
``u_fillpipe.stage2_data[214]$_DFF_P_/D`` of the fill bus, which crosses
the macro field on the upper layers. The layer mix without it
nearly halves the rms error but is optimistic by 26.5 ps at WNS, because a
detour such as that of ``_018919_`` is seen by no value per um. Both
placement candidates also move the capture latency of the tag macros
(478.5 to 465.7 ps with the layer mix), so part of that gated clock is
estimated as signal wire at placement.

6. Conclusion
=============

The extracted capacitance per um lies above the platform's on every
layer, by 8% (M7) to 26% (M6). The platform's resistance per um is too
high on M2, M3 and M4, by 56%, 16% and 13% (fitted over platform value
0.64, 0.86 and 0.89), and right on M5 to M7 and on the vias. The values
that the fit gives for the flow's repair are listed below, resistance in
kohm/um and capacitance in fF/um.

=====================  ======  ==========  ===========  ======================================
Estimate               Layer   Resistance  Capacitance  Command
=====================  ======  ==========  ===========  ======================================
Global route           M2      2.286E-02   1.709E-01    ``set_layer_rc -layer M2``
Global route           M3      2.710E-02   1.524E-01    ``set_layer_rc -layer M3``
Global route           M4      1.511E-02   1.812E-01    ``set_layer_rc -layer M4``
Global route           M5      1.774E-02   1.801E-01    ``set_layer_rc -layer M5``
Global route           M6      8.565E-03   1.597E-01    ``set_layer_rc -layer M6``
Global route           M7      1.093E-02   1.391E-01    ``set_layer_rc -layer M7``
Placement, signal      all     1.915E-02   2.000E-01    ``set_wire_rc -signal``
Clock, per routed um   all     4.122E-02   1.672E-01    ``set_wire_rc -clock``, vias included
=====================  ======  ==========  ===========  ======================================

The global route values are the fit over each layer's guide ratio, so
they hold for guides as long as this design's. Where the guides follow
the routed wire, the fitted values of section 1 apply instead (M2 2.972E-02
and 2.222E-01, M3 3.128E-02 and 1.759E-01, M4 1.803E-02 and 2.162E-01, M5
1.899E-02 and 1.929E-01, M6 1.188E-02 and 2.215E-01, M7 1.251E-02 and
1.591E-01). The vias keep the platform's values. The placement value
is the layer mix of the fit without the detour, the better of the two
candidates. The clock value is what the extracted clock nets hold per
routed um (0.1574 fF/um and 38.80 ohm/um per estimated um). The estimates
of this flow price clock wire from the clock layers' values instead, so
the layer values above carry the clock estimate, and a
``set_wire_rc -clock`` value serves only an estimator that follows it.

The flow itself was not changed. The error that matters for the miss is
the clock skew at the tag macros, of which the global route estimate
sees a third with the platform's values and half with the values above.
Setup at the tag macros' address inputs can be judged only on extracted
parasitics, where the ECO stage repairs it (run 45 ends at +4.1 ps).

7. Run 53: global route repair on the fitted values
===================================================

Run 53 (branch gr-layer-rc, commit ffccdec) rebuilt run 45's layout
with the global route stage's ``set_layer_rc`` values of section 6, set
after the stage loads its database and in force only there. The
placement and clock tree stages gave run 45's figures. The table gives
the stages from global routing on.

===============================  ==================  ==================
Figure                           Run 45              Run 53
===============================  ==================  ==================
Global route, setup / hold ps    -98.7 / -7.1        -157.0 / -9.2
Global route, overflow edges     643                 305
Global route, instances          98,848              99,568
Routed, setup / hold ps          -39.2 / -0.0        -2.7 / +3.6
Routed, pins over slew limit     30                  87
ECO rounds                       4                   6 (limit)
Final, setup / hold ps           +4.1 / +10.1        +0.6 / +10.3
Final instances                  100,681             101,192
Cell area, utilization           14,594 um2, 67.74%  14,607 um2, 67.77%
West strip logic / north part    66.4% / 64.9%       66.9% / 65.3%
Clock pins over 60 ps, TT        8 (82.4 ps)         8 (81.6 ps)
Skew, SS / TT / FF ps            76.4 / 64.0 / 64.3  83.2 / 72.8 / 73.2
Insertion delay, SS ps           527.2               541.8
===============================  ==================  ==================

On the fitted values the routed design misses setup by 2.7 ps before the
ECO stage, against 39.2 ps, and global routing halves its overflow. The
global route stage now reads its own result 157 ps short, which the
extraction does not bear out, since the estimate still sees only part of
the tag macros' early clock. The lower capacitance per um of the guides
left 87 pins over their slew limit after routing, and the ECO stage took
all six of its rounds to clear them, with setup down to -47.6 ps in its
fourth round. The final database is no better than run 45's, its clock keeps
the same eight slow tag pins with more skew, and the west strip moves
further over 65%, so run 53 is not on the main line.

8. Bad inputs
=============

``make rc-correlation-fault`` gives the parser a DEF that ends inside its
NETS section and a SPEF that lacks one of three routed nets, both in
``tests/cases/own_checks/rc_correlation``. Each stops the script with a
non-zero exit and its own message, as the target requires:

.. code-block:: text

   RC CORRELATION FAIL: tests/cases/own_checks/rc_correlation/truncated.def: NETS section ends
   without END NETS after 2 nets (truncated file)
   RC CORRELATION FAIL: 1 nets with routed wire have no *D_NET in
   tests/cases/own_checks/rc_correlation/missing_net.spef, first net_b
   rc-correlation-fault: both bad inputs failed as they must

A line that the DEF, SPEF or platform parser cannot read stops it the
same way.

9. Not checked
==============

Only setup at the slow corner was compared. Hold and the fast corner
were not. The estimates were made on the routed netlist, which has the
global route stage's 98,848 instances, and not on the placement stage's
own netlist. The candidate values were tried as
estimates of this database, and only the global route values were built
into a layout (run 53). The power and sign-off checks did not run on
run 53, and its skew rise was not traced. The guide ratio of each layer folds into
one figure the longer guides and the wire that detailed routing moves to
another layer. Which nets of the tag macros' gated clock are estimated
as signal wire at placement was not traced, nor were the 197 buffer
nets without a placement estimate. The slacks at the macro pins rest on the macros'
typical-only timing views, so they are estimates in that respect.
