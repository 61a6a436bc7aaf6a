Clock tree trials on run 6's placement
======================================

Three changes to the clock tree stage were each run once, with ``make cts
THREADS=4`` on a copy of run 6's detailed placement (5_dpl.odb, stages before
it as at commit 1b7ed87). flow/clock_tree.tcl was that of commit 1fc561a plus
the change named below. None of them brought the insertion delay or the skew
within the targets, so none was kept, and the trial scripts are not in the
repository. The figures come from ``make clock-check CLOCK_CHECK_MODES=func
CLOCK_CHECK_CORNERS="ss tt"`` on each trial's 6_cts.odb, with wire parasitics
estimated from placement and no derates.

Where the insertion delay comes from
------------------------------------

An analysis script (not kept) walked each register's clock path back to the
port in run 6's global route database and took its arrival at ss:

* 15,211 of the 18,598 clk_core registers sit behind the 69 clock gates, which drive
  65 to 2,901 registers each (median 71). The builder gives each gate a tree
  of its own, so these registers are 12 to 16 cells deep, the gate included.
* The 3,387 free registers are 11 to 18 cells deep, most of them 15 or more. The builder builds them a
  tree of their own and pads it to the gates' depth with a chain of seven
  BUFx16f at its top.
* Arrivals at ss: every register above 300 ps, 13,126 above 340 ps, 590
  above 380 ps and 21 above 400 ps. The latest are spare flops at 18 levels.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - ss max / mean (ps)
     - ss skew (ps)
     - tt max (ps)
     - tt skew (ps)
     - worst clock slew, ss (ps)
     - hold cells at the tree
   * - run 6 (as built)
     - 412.3 / 350.1
     - 105.0
     - 318.3
     - 83.6
     - 74.1
     - 7,288
   * - A: each gate split into copies of at most 30 nearby registers (483 copies)
     - 400.7 / 349.1
     - 104.1
     - 312.3
     - 80.1
     - 74.0
     - 7,379
   * - B: A, and the gates clustered 30 at a time within 60 um
     - 416.7 / 352.4
     - 132.7
     - 314.9
     - 98.5
     - 146.8
     - 8,409
   * - C: no copies, -distance_between_buffers 50
     - 422.0 / 357.1
     - 114.1
     - 325.6
     - 88.9
     - 102.2
     - 6,885

In trial A the builder still placed two buffers under every 30-register gate
copy and padded the free registers' tree as before, so the mean arrival did
not move. In B the builder put 30 gate clock pins on single leaf buffers,
whose slew rose to 147 ps at ss. In C the free registers' tree lost a level
but the builder balanced it back to the gated branches.

The mean arrival stayed at 349 to 357 ps in every trial, against the target of
350 ps for the latest pin. The next step is a tree whose upper levels the
flow places itself (a trunk to the gates and to the free register clusters,
with the builder run only on the leaf nets), so that the builder no longer
pads the free registers to the depth of the largest gate's tree.
