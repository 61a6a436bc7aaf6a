Clock tree trials on run 6's placement
======================================

Changes to the clock tree stage were each run once, with ``make cts
THREADS=4`` on a copy of run 6's detailed placement (5_dpl.odb, stages before
it as at commit 1b7ed87). flow/clock_tree.tcl was that of commit 1fc561a plus
the change named below. Trials A to C are not kept in the repository; the
gate copies (flow/gate_clone.tcl) and leaf balancing (flow/clock_balance.tcl)
of the later trials are, behind ``CLOCK_GATE_COPY_SINKS``. The figures come from ``make clock-check CLOCK_CHECK_MODES=func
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

   * - D: A with gate copies of 24, and the builder run on the two root nets only
       (``-clk_nets``), so that each copy drives its registers straight
     - 395.7 / 299.2
     - 147.0
     - 303.3
     - 111.8
     - 111.9
     - 5,887
   * - E: D, and the gate clock pins clustered 8 at a time within 40 um
     - 365.8 / 295.7
     - 148.0
     - 282.2
     - 115.1
     - 112.1
     - 5,609
   * - F: E, and a copy also split while its registers span more than 40 um
       (807 copies)
     - 350.9 / 297.1
     - 110.0
     - 271.7
     - 86.2
     - 78.6
     - 5,686
   * - G: F, and leaf balancing: 527 BUFx4 added on leaf nets more than 60 ps
       ahead of the latest register
     - 352.2 / 308.3
     - 91.6
     - 270.3
     - 70.3
     - 93.7
     - 6,465
   * - H: G with BUFx8 as the balancing buffer and a 50 ps window (1,084 added)
     - 349.3 / 311.2
     - 88.5
     - 270.1
     - 70.3
     - 74.3
     - 7,201
   * - H2: H with ``MACRO_CLOCK_LEAD=20``
     - 350.5 / 311.7
     - 75.8
     - 270.1
     - 58.0
     - 73.9
     - 7,289

In trial A the builder still placed two buffers under every 30-register gate
copy and padded the free registers' tree as before, so the mean arrival did
not move. In B the builder put 30 gate clock pins on single leaf buffers,
whose slew rose to 147 ps at ss. In C the free registers' tree lost a level
but the builder balanced it back to the gated branches.

In A to C the mean arrival stayed at 349 to 357 ps, against the target of
350 ps for the latest pin.

D took the subtrees below the gates away: with ``-clk_nets`` naming only the
two root nets, the builder builds no tree below a gate, and the mean fell by
50 ps. Its skew came from two kinds of outlier: gate copies clustered with a
leaf buffer 63 um away (the builder clusters gate clock pins within 168 um by
default), fixed in E, and copies whose registers lie along a readout chain,
whose wires gave 112 ps of slew at ss, fixed in F by splitting on extent.

G adds flow/clock_balance.tcl after the tree: in rounds, every leaf net whose
earliest register is more than 60 ps ahead of the clock's latest register gets
one buffer at its driver, unless that makes its own latest register the
clock's latest. At tt, G meets both targets (270.3 ps, 70.3 ps). At ss it
misses insertion by 2.2 ps and skew by 11.6 ps: the macros, placed 30 ps ahead
of the register mean as it was before legalisation, came out 41 to 48 ps
ahead, and the BUFx4 that G used drove the whole load of a BUFx8 leaf, which
raised the worst clock pin slew to 93.7 ps at ss (69.1 ps at tt, against
sign-off's 60 ps).

H balances with BUFx8, which keeps each leaf's drive, and to a 50 ps window.
It meets insertion at ss (349.3 ps) and both targets at tt and ff (ff:
228.2 ps, 60.9 ps), and misses skew at ss by 8.5 ps, from the earliest macro,
50 ps ahead of the register mean. H2 asks the macro buffers for a 20 ps lead,
which put the macros 13 to 40 ps ahead: skew 75.8 ps at ss, 58.0 at tt and
49.7 at ff, all within 80 ps, and insertion 350.5 ps at ss, 0.5 ps over, on 15
registers of one lag channel. Its worst clock pin slews are 73.9 ps at ss, at a
macro clock buffer, and 62.8 ps at tt, at the input of one leaf buffer of the
free registers' tree, over sign-off's 60 ps. Setup slack at ss after the tree
is +37.7 ps in H and H2 against +22.6 in run 4; hold closes at all three
corners.

Trials D to G ran on ``make cts CLOCK_GATE_COPY_SINKS=24`` with the flow as
it stood at each step. H and H2 are ``make cts CLOCK_GATE_COPY_SINKS=24``
(with ``MACRO_CLOCK_LEAD=20`` for H2) with flow/clock_tree.tcl,
flow/gate_clone.tcl and flow/clock_balance.tcl as committed with this record.
``CLOCK_GATE_COPY_SINKS`` is 0 by default, which keeps the tree of runs 6 and
8, so that the routed run 8 (commit 1fc561a) can be rebuilt as it was. These
are placement estimates: on run 8's routed database the extracted clock
arrivals came out about 80 ps earlier at ss than the estimates, so the trees
have to be judged again after routing.
