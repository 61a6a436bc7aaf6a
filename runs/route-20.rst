Run 20: the base and B1 with the scan chains' end flops
========================================================

Run 20 lays out the base and B1 with the scan stitch that ends each chain on
a flop of its own with D tied low (flow/scan_stitch.tcl, placed beside the
chain's last flop), so that ``scan_out`` is known after reset in functional
mode. The RTL is run 18's with ``pointer_clear`` in a file of its own (no
change of logic). Run 18's layouts end six chains on data registers without
reset, and the four-state check fails on their final netlists
(runs/route-18.rst).

How it ran
----------

One build folder (``build/`` of the checkout, a link to an empty cache
folder on a new machine), every stage at commit c1ee1db and ``THREADS=8``,
times in UTC on 30 December:

* ``make final gds THREADS=8`` from 00:52: synthesis to global route
  (00:52 to 01:46, with a ``make ci`` of the same commit beside it until
  01:20), detailed route alone on the machine (from 01:46), then
  the routed-database ECO, the prewire, the final stage and the GDS;
* then ``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record``: its
  three branches side by side (the base's ``signoff run``, the project
  checks, and B1's edit with its ``signoff run``).

The working tree held only uncommitted documents, none of them a flow
input.

Outline and placement
---------------------

The outline is the frozen one (707 rows)::

    cell area              14041.8 um2
    rows sized                 712
    core                   305.424 x 190.890 um (707 rows)
    die                    309.744 x 193.590 um
    utilization               54.8 % with grown cells

.. list-table:: run 20 against run 18, ss
   :header-rows: 1

   * - stage
     - run 18
     - run 20
   * - placement, setup WNS (ideal clocks)
     - 0 (worst +9.9 ps)
     - 0 (worst +14.1 ps)
   * - clock tree, setup slack clk_core; hold cells
     - +4.1 ps; 1,739
     - +5.2 ps; 1,695
   * - global route, setup slack clk_core; hold cells; overflow
     - +0.9 ps; 106; 0
     - +0.9 ps (a transform multiplier stage); 104; 0
   * - global route, hold worst
     - +10.0 ps (ff)
     - +10.0 ps (ff); +25.8 ps clk_core at ss

From ``reports/placed_summary.txt``: 107,348 instances with the taps, 18,761
sequential cells (the eight end flops among them), 53% utilization.

Detailed route
--------------

Detailed route ran from 01:46 to 03:56 with 8 threads; beside it ran only
B1's synthesis and the table of the cells' V1 shapes (03:10 to 03:21, both
needed later by the prewire). It ended with 0 violations after the seventh
iteration::

    [INFO DRT-0267] cpu time = 14:36:24, elapsed time = 01:57:24, memory = 35332.64 (MB), peak = 39639.64 (MB)

.. list-table:: violations at the end of each iteration
   :header-rows: 1

   * - run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - time
     - peak
   * - run 18
     - 27,346
     - 3,259
     - 1,952
     - 26
     - 1
     - 1
     - 0
     - 148 min
     - 40.5 GB
   * - run 20
     - 27,054
     - 3,408
     - 1,790
     - 33
     - 4
     - 4
     - 0
     - 117 min
     - 39.6 GB

The violations per iteration are close to run 18's. Of the 117 minutes,
the first two iterations took 43 and 46; run 18 ran on another machine.

ECO on the routed database
--------------------------

Extracted timing on the routed database before the ECO
(``reports/eco_before.txt``): setup +37.8 ps, hold -0.9 ps at ff (+3.7 at ss,
+3.1 at tt on clk_core), and slew misses of up to 37.2 ps
(``reports/eco_slew.txt``). The plan (``8_eco_plan.tcl``, flow/eco_plan.tcl)
added 5 slew buffers, each placed at its net's driver, and 7 hold cells
(12 cells, 0 resized or moved) and 22 nets to route. The worst slew miss is
the scan input of ``g_lag[5].u_lag.u_readout.ro_data_out[93]``, the far load
(108 um) of an SDFHx1 output with one near load; its buffer ``eco_slew_0``
stands at the driver's pin, so that the flop drives only a short wire::

    eco route: 0 violations, 584 s, peak 10031 MB
    held nets compared    102456
    held nets differing   0
    v1 guard: ... router V1 too close     2
    eco route: 0 violations, 70 s, peak 4000 MB      (V1 guard round 1, 2 nets)
    held nets differing   0
    v1 guard: ... router V1 too close     0
    eco route: V1 guard round 2 found nothing to route again

The prewire drew the stubs of B1's spares: 99 tie pins with a stub, 0
without; stub route 0 violations in 67 s; 3 changed nets, 0 open, 0 held
nets differing.

Final database
--------------

The final stage (``reports/final_summary.txt``, extracted, one session with
the three corners)::

    corner ss setup: clk_core +37.8 ps, clk_fabric +72.5 ps, path delay +83.5 ps
    corner ss hold:  clk_core +23.9 ps, clk_fabric +38.6 ps
    corner tt setup: clk_core +198.5 ps; hold clk_core +11.9 ps, clk_fabric +22.6 ps
    corner ff setup: clk_core +234.5 ps; hold clk_core +4.1 ps, clk_fabric +12.9 ps
    Design area 31564 um^2 54% utilization.

The worst setup path at ss is the readout tail's word count (finding P2),
``u_packet.u_former.outstanding[1]`` to
``u_packet.u_readout.words_behind[5]`` (+37.8 ps), then the registration's
complex product multipliers (+47.6 ps).

B1
--

B1's edit on run 20's base final database (``make b1-layout`` in the
sign-off branch, 04:37 to 05:03): 2,527 free spares in 133 clusters; 20
spare cells connected in clusters 51, 61 and 83, as in run 18; 44 nets to
route. Stub route 0 violations in 308 s (peak 6.5 GB), 192 base V1 kept, 5
same-net wires kept whole; splice: 0 open changed nets; ``eco compare: 0
held nets differ, 0 missing``; V1 places 313,243 in base and revision, 0
added, 0 dropped; check_placement passes.

Project checks on the final databases
-------------------------------------

* Four-state (``scripts/four_state.py --netlist``, the kit's cell models) on
  ``build/lopperblade/9_final.v`` and ``build/lopperblade_b1/9_final.v``,
  run by the sign-off branches (``make four-state``, ``make b1-four-state``)
  and by hand with the same script into work folders of their own (04:36
  and 05:12); all four pass with 0 faults. The sign-off branches print::

      four-state: build/lopperblade/9_final.v, 103320 cells, 18761 flops, 0 physical-only cells left out
      PASS with 0 faults and 4 result words at 905.273 ns
      PASS four-state: res_valid, res_last and scan_out known after reset in build/lopperblade/9_final.v (94.8 s, 54.8 s of it simulating)
      four-state: build/lopperblade_b1/9_final.v, 103320 cells, 18761 flops, 0 physical-only cells left out
      PASS with 0 faults and 4 result words at 905.273 ns
      PASS four-state: res_valid, res_last and scan_out known after reset in build/lopperblade_b1/9_final.v (98.5 s, 58.7 s of it simulating)

  The same check failed on run 18's final netlists (``scan_out`` bits 0, 2
  to 5 and 7 unknown, runs/route-18.rst).
* ``make clock-check`` (one session for each mode and corner; both modes
  give the same figures): passes. clk_core insertion max / mean 286.9 /
  265.6 ps at ss, skew 68.6 ps; 237.1 / 211.2, 63.7 at tt; 213.3 / 183.5,
  63.3 at ff. clk_fabric 145.1 / 138.7, 10.4 at ss; 121.0 / 114.7, 10.2 at
  tt; 109.6 / 103.1, 10.6 at ff. The 12 macro clock pins lead the register
  mean by -1.9 to 47.3 ps at ss.
* ``make scan-shift``: ``SCAN SHIFT PASS: 8 chains of lopperblade, 18753
  flops, 19405 bits out`` (chains of 2,653 or 2,654 flops on clk_core and
  177 on clk_fabric).
* scripts/check_floorplan.py on the final database: 9 passed, 0 failed
  (54.1% utilization, 1.600:1, spares 2,660 cells = 2.57% of 103,308
  instances within 18.2 um, SLVT 1.3% of 103,308 cells).
* ``make views-check`` on the base's views: SDC alone, top floorplan and top
  timing at ss, tt and ff pass.

Sign-off
--------

``make signoff`` ended with ``SIGNOFF BRANCHES PASSED: signoff-base
signoff-checks signoff-b1``::

    SIGNOFF PASS lopperblade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lopperblade-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    XOR PASS: 19 layers through M1 equal

Base figures: setup +37.8 ps, hold +4.1 ps, power 100.15 mW, 79,324 timed
endpoints. The base's rtl check rests 48 of 57,285 compare points on random
cycles, B1's 51 of 57,288. Both runs were ``--record`` runs, whose figures
are the rows of runs/signoff.csv.

Release sign-off
----------------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release`` ran on 30
December from 14:59 to 17:31 UTC (152 min) in a new checkout of commit
9662e08 on the same build folder (the commits after c1ee1db change only
documents, runs/ and signoff/pending). Its stamps left every base stage
from synthesis to the final database in place. The new checkout's file
dates made it stream the base's GDS again from the final DEF, and make B1's
patched copy, synthesis, spare-cell edit and route again from the base's
final database (20 spare cells, 44 nets; eco compare 0 held nets differ; V1
places 313,243 in both, 0 added, 0 dropped). It ended with ``SIGNOFF
BRANCHES PASSED: signoff-base signoff-checks signoff-b1``::

    SIGNOFF PASS lopperblade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lopperblade-b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    XOR PASS: 19 layers through M1 equal

With ``--release`` the lock and record checks are judged and nothing may be
open: lock passed in both (the base 2 of 2 items, B1 1 of 1), record 17 of
17 in both (every main figure within the command's bar of its row in
runs/signoff.csv), and neither report lists a check as not run. The
project checks passed again: clock check, scan shift (8 chains, 18,753
flops), four-state on both final netlists, floorplan 9 of 9, and the
views' read-back of both revisions (SDC alone in func and shift, top
floorplan, top timing at ss, tt and ff).

Figures of the release run (report.json of each ``signoff run``):

* base: setup +37.8 ps (func, ss), hold +4.1 ps (func, ff), power 100.15
  mW, IR drop 2.02% (14.1 mV) on VDD and 2.26% (15.8 mV) on VSS, mutants
  30 of 30 and 19 of 20 (survivor 104), rtl 48 of 57,285 compare points on
  random cycles; the rtl check took 6,332 s, the run's long pole;
* B1: setup +37.8 ps, hold +4.1 ps, power 100.17 mW, IR drop 2.02% and
  2.26%, frozen 8 of 8, rtl 51 of 57,288 compare points on random cycles.
