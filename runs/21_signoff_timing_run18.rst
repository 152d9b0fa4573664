==============================================
Run 21: sign-off timing of run 18's database
==============================================

The sign-off command's slack and electrical checks ran on the final
database of run 18, in both modes and at the slow, typical and fast corners,
on parasitics it extracted afresh, with the configuration of commit 978b096.

1. Results
==========

Setup and hold are met at every corner. The flow's own reading of the same
database had given -30.7 ps at the slow corner; the sign-off reads the SDC
with the clock tree built and its own extraction, and the three paths that
the flow saw short all meet there.

.. code-block:: text

   figures: period_ns=0.952 setup_slack_ns=0.018297 hold_slack_ns=0.00397
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1067 pins over; worst load_slew56617/A 0.7115 ns (at most 0.32),
              u_rowcache.fill_update_sig[4][13]$_DFFE_PP_/SE 0.7081 ns (at most 0.32)
         fail slew/func/FF: 84 pins over; worst load_slew56617/A 0.524 ns (at most 0.32)

The table compares the two sign-off readings.

====================  ============  ============
Figure                Run 16        Run 18
====================  ============  ============
Setup slack (ps)      -133.4        +18.3
Hold slack (ps)       -46.4         +4.0
Slew, pins over (SS)  2,009         1,067
Worst slew (ns)       1.12          0.71
====================  ============  ============

2. Open
=======

Slew remains open. The worst pins are a slew buffer that the last ECO round
placed on global-route estimates and the scan enable pins of flops in the
row cache. The stitch builds the scan enable tree after the first global
placement, in groups of 24 sinks along the placement curve; the cause of
the slow edges at its leaves has not been traced, and no later step was
seen to repair that tree. A repair of the scan enable tree on the final
placement and one more slew round on routed wires are the next fixes.
The other checks were not run on this database: run 19 holds the last whole
run.

3. Power and IR drop
====================

The power check ran once for each workload on the same database, with the
macro power of the row-data macros alone added (3.87 mW each), and the IR
check on the full load. Standard-cell power is the total less the macros'.

==============  ===========  ===========  ===========
Figure (mW)     Full load    Partial      Idle
==============  ===========  ===========  ===========
Total           106.26       59.32        34.78
Macros          66.96        41.62        34.05
Standard cells  39.30        17.70        0.72
Share of full   100%         45.05%       1.84%
==============  ===========  ===========  ===========

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 826 s
         fail drop/VSS: 2.5157 % (at most 2.4), 17.6 mV at rebuffer1828 (180.9, 100.44)

The idle target (15%) is met and the partial-load target (40%) is not. The
issue arbiter's and the AXI master's unit gates open whenever any stream is
active, so with two streams they run every cycle; that is the likely cause,
though the power was not split by unit. VDD meets the drop limit and VSS misses it by 0.12 points next to the
chunk macros, where the grid above M7 has straps only under the bump rows
and columns.

4. Under the committed constraints
==================================

After this run the functional SDC gave the scan ports a nominal 100 ps
outside the block, which the early check asks for. The slack check on the
same database under that SDC finds one path short; run 18 was built before
the budget, so nothing placed that path for it.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.018819 ns (at least 0), scan_in[26] to
                 u_stream_gen[6].u_stream.skip_count[2]$_SDFFE_PP0P_/SI; 1 of 39833 endpoints miss
