=====================================
Zaurak-TPF Temporal Prefetcher
=====================================

-----
Power
-----

.. sectnum::

.. include:: power_figures.rst

Workloads
=========

The power of ``zaurak_tpf`` is given for the three workloads of the
specification, each simulated by the testbench on the final netlist of
|power_run| (commit |power_commit|). Every figure below is taken at the
typical corner (TT, 0.70 V, 25 C) with the parasitics extracted from that
layout. Table 1 gives the workloads and the measurement window that the
testbench reports for each, 4,000 cycles of ``clk`` at 1.05 GHz.

.. table:: Table 1. Workloads

   =========  =================  ==============================================  ====================
   Workload   Testbench run      Load in the window                              Window
   =========  =================  ==============================================  ====================
   Full load  ``test=workload``  A trigger every other cycle, eight streams      |workload_window|
                                 replaying, one prefetch every cycle
   Partial    ``test=partial``   A trigger every eighth cycle, two streams       |partial_window|
                                 replaying
   Idle       ``test=idle``      Clock running, no trigger, no AXI request       |idle_window|
   =========  =================  ==============================================  ====================

Power by group and unit
=======================

.. include:: power_tables.rst

The clock network holds the clock buffers and clock gates, the registers
hold the flops with their clock pins, and logic holds every other standard
cell. A unit holds its registers and macros by instance name, the logic
that feeds its registers and no other unit's, and the clock gates and
buffers whose every sink belongs to it. The clock root, the reset
synchronizers and the logic shared by several units form the row before
the last. The fillers, taps and decaps form the last, and the cell views
give them no power.

Power targets
=============

The specification limits the standard-cell power of the idle and partial
workloads against that of full load. Macros are left out of both ratios,
so these figures rest on characterized cells alone. Table 4 gives the
ratios.

.. table:: Table 4. Standard-cell power against full load

   ==============  ==================  ======  ===============  ==================
   Workload        Standard cells      Limit   Ratio            Target
   ==============  ==================  ======  ===============  ==================
   Full load       |workload_cells|            100%
   Partial         |partial_cells|     40%     |partial_ratio|  |partial_status|
   Idle            |idle_cells|        15%     |idle_ratio|     |idle_status|
   ==============  ==================  ======  ===============  ==================

For 96 blocks the full-load power is |workload_total_96| (estimate), of
which the standard cells take |workload_cells_96|, partial load is
|partial_total_96| (estimate) and idle |idle_total_96| (estimate).

The targets are checked (``make power-ratio``) on the sign-off power runs
instead, which simulate the same three workloads over the same windows.
Table 5 gives their standard-cell figures on the layout of run 78 (commit
d20b5b2). Partial load takes 39.27% of full load and meets its 40% limit,
and idle meets its limit too. These figures differ from the power reports
above by up to 0.67 mW (full load), and the cause of the difference has
not been traced.

.. table:: Table 5. Standard-cell power in the sign-off power runs (run 78)

   ==============  ==============  ======  ======
   Workload        Standard cells  Limit   Ratio
   ==============  ==============  ======  ======
   Full load       35.03 mW                100%
   Partial         13.76 mW        40%     39.27%
   Idle            0.57 mW         15%     1.62%
   ==============  ==============  ======  ======

Method and estimates
====================

The SRAM and register file macros have a typical Liberty view only, and
their power is that view's. Every total and every macro figure is
therefore an estimate, and so is each unit that holds macros. The sign-off
power check counts each macro at least at the specification's estimate for
an access every cycle, so its full-load totals are higher than these.

Activity comes from a simulation of the netlist with zero cell delays, so
glitches are not counted and logic power is a lower bound. Each report
covers the bench's measurement window alone and every pin of the netlist
is annotated from it. The simulation is accepted only if the bench passes.

The reports, and the figures and tables of this document, are written by
``make power-reports POWER_RUN="run N"``, which simulates the three
workloads on the final netlist, reads the activity and the parasitics into
the timer and writes one report per workload into the build folder. The
figures and tables included above are generated files and are refreshed by
that command.
