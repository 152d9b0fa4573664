====
Runs
====

The layout runs of ``zaurak_tpf`` are listed below, one line a run, with
the last stage that each reached. Times are in ps at the slow corner
(SS, 0.63 V, 100 C) on estimated or globally routed wires. Overflow is
the count of overflowing gcell edges in the router's congestion report,
which lists 20,000 at most. Area is the standard-cell area at the last
stage, macros apart (14,676 um2). The netlist column gives the hour at
which synthesis wrote the netlist, on the day of the runs.

===  ===============  =========  =========  =========  =========  =======  ========  ============  ======================
Run  Stage reached    WNS (ps)   TNS (ps)   Hold (ps)  Overflow   DRC      Area um2  Netlist       Record
===  ===============  =========  =========  =========  =========  =======  ========  ============  ======================
01   global route     -78.9      -4,742     1.3        >= 20,000  not run  15,198    before 01:23  01_fence_split
02   global route     -746.3     -120,729   -107.2     >= 20,000  not run  15,655    01:25         02_connectivity_fences
03   global route     -1,213.1   -113,013   -13.1      13,283     not run  15,414    01:35         03_fill_column
04   global route     -874.6     -164,598   not read   11,928     not run  15,272    01:35         03_fill_column
05   global route     -612.4     -70,366    -80.7      12,707     not run  15,073    01:35         05_match_padding
06   global route     -199.8     -1,394     -18.5      9,387      not run  16,032    01:35         06_row_data_fence
07   global route     -275.6     -11,707    -12.6      578        not run  16,031    01:35         06_row_data_fence
08   global route     -118.3     -815       -15.2      1,439      not run  14,931    01:57         06_row_data_fence
09   global route     -282.6     -22,426    -96.1      15,258     not run  15,127    01:57         09_rejected_trials
10   global route     -280.9     -2,309     -24.5      1,320      not run  15,002    01:57         09_rejected_trials
11   global route     -228.1     -3,539     -31.8      2,011      not run  15,068    01:57         09_rejected_trials
12   global route     -183.4     -2,420     -14.2      515        not run  15,086    01:57         09_rejected_trials
13   global route     -124.8     -604       -35.1      2,709      not run  15,235    01:57         09_rejected_trials
14   detailed route   -143.5     -988       -34.2      1,534      6,627    15,128    01:57         14_pin_access
15   final, GDS       -175.0     -640       -20.1      4,114      7        15,228    01:57         16_eco_final
16   final, GDS       -172.9     -2,177     -49.2      1,900      1        15,328    02:54         17_netlist_0254
18   final, GDS       -30.7      -62        8.7        439        0        15,375    02:54         18_clean_rebuild
19   sign-off of 16   -133.4     -1,383     -46.4      1,900      348      15,328    02:54         19_signoff_run16
21   sign-off of 18   18.3       0          4.0        439        not run  15,375    02:54         21_signoff_timing_run18
22   final, GDS       -1.6       -2         10.1       797        0        15,249    05:53         22_rebuild_scan_budget
23   final, GDS       8.4        0          10.0       2,107      0        15,661    07:37         23_scan_enable_slew_and_grid
24   sign-off of 23   5.5        0          6.6        2,107      332      15,661    07:37         24_signoff_run23
25   final, GDS       8.4        0          10.0       2,107      0        15,661    15:54         25_drc_macro_pins
26   detailed route   -53.6      -263       0.2        1,230      0        14,380    15:54         26_clock_tree_fences
27   global route     not read   not read   not read   14,026     not run  not read  16:58         26_clock_tree_fences
28   final, GDS       26.5       0          10.0       1,104      0        14,474    17:19         28_routed_before_eco
29   sign-off of 28   lost       lost       lost       1,104      lost     14,474    17:19         28_routed_before_eco
30   detailed route   -8.5       -8.5       0.4        3,143      0        14,511    17:19         28_routed_before_eco
31   final, GDS       9.1        0          10.2       667        0        14,711    20:26         31_clock_gate_leaves
32   final, GDS       1.4        0          10.2       508        0        14,644    20:26         31_clock_gate_leaves
33   global route     -180.5     -586       1.2        1,734      not run  14,620    20:51         31_clock_gate_leaves
34   final, GDS       24.3       0          10.3       799        0        14,618    21:37         31_clock_gate_leaves
35   final, GDS       5.1        0          10.2       643        0        14,587    21:48         35_unit_gates_channel_density
36   final, GDS       1.2        0          10.3       625        0        14,649    22:25         31_clock_gate_leaves
37   sign-off of 34   32.6       0          9.4        799        0        14,618    21:37         37_signoff_run34
38   final, GDS       4.2        0          10.2       454        0        14,681    22:49         31_clock_gate_leaves
39   global route     -453.4     -24,752    -33.2      1,583      not run  15,088    23:07         31_clock_gate_leaves
40   final, GDS       16.7       0          10.2       799        0        14,612    23:47         40_eco_long_nets
41   sign-off of 40   32.3       0          9.5        799        not run  14,612    23:47         40_eco_long_nets
42   final, GDS       5.8        0          9.6        643        0        14,593    01:59         45_unit_gates_main_line
43   final, GDS       -0.6       -0.6       10.5       76         0        14,431    01:59         43_region_log_macros
44   final, GDS       4.1        0          10.1       643        0        14,594    01:59         45_unit_gates_main_line
45   final, GDS       4.1        0          10.1       643        0        14,594    02:34         45_unit_gates_main_line
46   sign-off of 45   stopped    stopped    stopped    643        stopped  14,594    02:34         45_unit_gates_main_line
47   final, GDS       9.6        0          10.1       3,545      0        15,789    02:51         47_chunk_lending
48   final, GDS       4.1        0          10.1       643        0        14,594    08:01         48_release_signoff
49   sign-off of 48   cut off    cut off    cut off    643        0        14,594    08:01         48_release_signoff
50   release of 48    cut off    cut off    cut off    643        0        14,594    08:01         48_release_signoff
51   final, GDS       37.2       0          10.4       289        0        14,469    02:34         51_tag_macro_gates
52   final, GDS       20.3       0          10.3       284        0        14,625    08:34         51_tag_macro_gates
53   final, GDS       0.6        0          10.3       305        0        14,607    08:55         45_parasitic_correlation
54   final, GDS       4.1        0          10.1       643        0        14,594    14:39         54_whole_signoff
55   sign-off of 54   15.6       0          8.5        643        0        14,594    14:39         54_whole_signoff
56   final, GDS       4.1        0          10.1       643        0        14,594    20:16         56_release_signoff
57   sign-off of 56   cut off    cut off    cut off    643        0        14,594    20:16         56_release_signoff
58   release of 56    cut off    cut off    cut off    643        0        14,594    20:16         56_release_signoff
59   final, GDS       6.0        0          10.2       643        0        14,589    20:16         59_clock_skew_trials
60   final, GDS       3.6        0          9.6        640        0        14,604    20:16         59_clock_skew_trials
61   clock tree       10.8       0          10.0       not run    not run  14,109    20:16         59_clock_skew_trials
62   final, GDS       3.7        0          10.4       590        0        14,434    20:16         59_clock_skew_trials
63   final, GDS       27.6       0          10.1       858        0        14,546    20:16         59_clock_skew_trials
64   final, GDS       1.0        0          10.1       726        0        14,417    20:16         59_clock_skew_trials
65   final, GDS       4.1        0          10.1       643        0        14,594    02:21         65_release_run
66   release of 65    15.6       0          8.5        643        0        14,594    02:21         65_release_run
67   ECO, stopped     not read   not read   not read   643        not run  not read  20:16         67_clock_balance_eco
68   final, GDS       1.7        0          10.0       643        0        14,606    20:16         67_clock_balance_eco
69   final, GDS       0.7        0          10.2       643        0        14,604    20:16         67_clock_balance_eco
70   final, GDS       3.0        0          10.2       858        0        15,174    20:16         67_clock_balance_eco
71   final, GDS       -0.6       -2         10.1       300        0        14,704    20:16         67_clock_balance_eco
72   final, GDS       0.7        0          10.2       643        0        14,604    08:25         72_whole_signoff
73   sign-off of 72   7.7        0          9.1        643        0        14,604    08:25         72_whole_signoff
74   ECO, stopped     9.5        0          5.3        870        444      14,486    22:49         74_repairs_bump_array
75   ECO, stopped     -33.3      -129       6.6        3,754      92       14,526    23:26         74_repairs_bump_array
76   final, GDS       -15.9      -32        11.9       3,755      0        15,728    00:26         74_repairs_bump_array
77   final, GDS       -3.6       -4         10.2       3,755      0        14,650    00:26         74_repairs_bump_array
78   final, GDS       0.7        0          10.1       3,754      0        14,621    23:26         74_repairs_bump_array
79   sign-off of 78   2.3        0          8.6        3,754      0        14,621    04:57         79_whole_signoff
80   final, GDS       0.0        0          8.6        3,754      0        14,636    23:26         80_late_clock_gates
81   audit of 80      7.5        0          8.6        3,754      0        14,636    23:26         81_constraint_audit
82   record of 80     7.5        0          8.6        3,754      0        14,636    23:26         82_record_renewal
===  ===============  =========  =========  =========  =========  =======  ========  ============  ======================

Run 01 gives its timing after the clock tree, since its global route
stage wrote no figures. Runs 02 to 14 give timing on global routes,
with both corners in one session. Run 15 gives the final database,
each corner timed alone on extracted parasitics: its setup figures are
the slow corner's and its hold figures the fast corner's, and so for
run 16. Before run 18 the flow extracted the routed design without
handing the result to the timer, so the route and ECO figures of runs
14 to 16, and their corner sessions, are not on extracted wires; only
the final figures, which the views read from the SPEF, are (run 16's
routed design read -31.8 ps setup from its SPEF, not 43.3). Run 18
gives each stage on the SPEF from detailed routing on. The timing
after the clock tree was met or nearly met in every run from 02 on
(run 08: setup 10.4 ps, hold 9.7 ps).

The wire estimates of run 45 at placement and global routing are set
against its extracted SPEF, layer by layer and on its worst paths, in
the record Run 45: parasitic estimates against extraction
(``45_parasitic_correlation``).

Runs 03 to 16 used a scratch copy of the scan stitch, since the
project's copy stopped on the new netlists ("chain has no flop that
may end it"). Their chains are not the project's. Run 18 used the
project's copy.

Runs 19, 21 and 24 are sign-off runs on the final databases of runs 16,
18 and 23, timed by the sign-off command with its 5% OCV at every corner. Their
setup figure is the slow corner's and their hold figure the worst over
the corners and modes; the DRC column of runs 19 and 24 counts the markers of the
sign-off deck, not the router's.

Run 37 is the whole sign-off run on run 34's final database, made by
``make signoff`` from a clean checkout, and run 41 ran the sign-off's
slack and electrical checks alone on run 40; its constraint audit and
clocks check were stopped before they reported. Run 46, the whole
sign-off run on run 45 made by ``make signoff`` from a clean checkout,
was stopped in its constraint audit before any check reported.

Run 48 is a clean rebuild of run 45 by ``make signoff``, whose final DEF
equals run 45's. Its whole sign-off (run 49) and the release run on the
same database (run 50) were cut off in the constraint audit when their
machine was shut down. Their DRC column counts the deck's markers beyond
the stock rules in the checks that had reported.

Run 54 is the next clean rebuild of run 45 by ``make signoff``, with the
same final DEF, and run 55 its whole sign-off run, which ran to its
verdict (``SIGNOFF FAIL`` on a pending row of the clocks check alone).
Run 56 is the next ``make signoff`` from a clean clone, again with run
45's final DEF, and runs 57 and 58 its whole sign-off run and the
release run on a second clone, which ran side by side and were cut off
in the constraint audit. Runs 74 and 75 stopped in the ECO stage, so their slack and area
columns are those of the routed design and their DRC column counts the
markers of the ECO stage's last route. Runs 77 and 78 are the ECO and
final stages of runs 76 and 75 again with the clock balance window hung
from the 99th percentile. Run 79 is ``make signoff`` in a clean clone of
commit b1bad13, whose stages found their inputs unchanged and kept run
78's layout, and its whole sign-off run, cut off in the constraint audit.
Run 80 is the ECO and final stages of run 78 again, with the clock balance
that sizes late register-level gates, and is the main line. Run 81 is
the checks that wait on the constraint audit, run alone on run 80's
layout, which passed, and run 82 renews ``runs/signoff.csv`` on that
layout with ``--record``. The slack and area columns of both are run
80's sign-off figures. Run 72 is ``make signoff`` in a clean clone of commit fb78398, whose final DEF equals run 69's, and run 73 its whole sign-off run, cut off after its constraint audit had traced every port. Run 65 is the next clean rebuild, of commit
88bd36d, with the same final DEF, and run 66 the release run on it, made
without a second sign-off beside it, which was cut off in the constraint
audit's second pass; its slack columns come from its timing reports.
Runs 59 to 64 are clock trials on copies of
run 56's database, and runs 67 to 71 balance the routed clock tree in
the ECO stage on copies of it. Run 67 stopped in the ECO stage's
legalization, and its figures were not read.

Run 29, the whole sign-off run on run 28's final database, was cut off
when its machine was shut down, during the constraint audit. By then 19
checks had passed (lock, size, design, placement, structure, lvs, grid,
crossings, equiv, coverage, rtl, bench, power, routing, ir, macros,
gatesim, drc and mutants), and the audit and the remaining checks had
not reported. Its report was lost with the machine, so no figure
of it is entered. Runs 25 to 30 give each stage on the SPEF of its
detailed route from that stage on.
