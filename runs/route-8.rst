Run 8: first routed database, GDS and full sign-off
===================================================

Run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 1fc561a, with an empty build folder and HOME set to an empty folder.
It rebuilt every stage from synthesis (synthesis 06:42, detailed route done
11:06, GDS 11:11), then ran ``signoff run`` in both modes and the project's
checks. Its only change against run 6's scripts is the grid's via stacks, two
cuts wide in place of the strap's 0.8 um (flow/pdn.tcl).

.. image:: route-8.png

Routed wires of run 8 by layer: M2 blue (with the M1/M2 rails), M3 green, M4
red, M5 orange, M6 violet, M7 black; macros outlined (``make route-picture``).

Clock tree and global route
---------------------------

* Tree stage: setup +39.3 ps at ss, 7,010 hold cells.
* Global route: setup +5.4 ps at ss, worst hold +10.0 ps, 465 more hold cells,
  no overflow, 823,435 um, usage 15.8% (M2 40.4%, M3 36.1%, M4 17.7%, M5 6.5%,
  M6 7.8%). The narrower stacks gave M3 20% and M5 17% more capacity than in
  run 6 (1,050,740 and 1,464,249 against 877,505 and 1,250,358).

Detailed route
--------------

Converged to no violation in 3 h 30 min at 8 threads, peak 42.4 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - time (min)
     - violations after it
     - run 4
   * - 0
     - 60
     - 27,128
     - 45,960
   * - 1
     - 75
     - 3,154
     - 12,347
   * - 2
     - 39
     - 1,753
     - 11,488
   * - 3
     - 19
     - 43
     - stopped
   * - 4 to 7
     - 16 together
     - 6, 3, 3, 0
     -

After iteration 0 the shorts on M3 were 615 (run 4 after iteration 2:
6,236). Routed wire 633,773 um (M2 160,141, M3 227,240, M4 140,375, M5
51,304, M6 54,447, M7 264) and 1,020,015 vias. The final stage placed
893,722 fillers.

Sign-off
--------

``signoff run`` (build/signoff/full of the clean clone; its figures, written by
``--record``, are runs/signoff.csv). Its verdict, given before the pending rows
for these misses were written::

    SIGNOFF FAIL lopperblade (not signed off): 23 passed; failed: ir, drc, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Recorded figures: setup slack +0.0418 ns, hold slack -0.0066 ns, power
94.3 mW, cell area 16,153 um2, 98,427 cells at synthesis, 633,774 um of wire.

The tool's own lines for the checks that failed::

    FAIL  electrical   11 of 13 items passed, 1716 s
            fail slew/func/FF: 9 pins over; worst place7400/A 0.3266 ns (at most 0.32), _114704_/A1 0.3261 ns (at most 0.32)
            fail slew/shift/FF: 9 pins over; worst place7400/A 0.3266 ns (at most 0.32), _114704_/A1 0.3261 ns (at most 0.32)
    FAIL  slack        38 of 42 items passed, 1731 s
            fail hold/func/SS: -0.000197 ns (at least 0), scan_in[0] to u_ingest.read_a[4]$_DFF_P_/SI; 1 of 38762 endpoints miss, by 0.000197 ns in all
            fail hold/func/FF: -0.006631 ns (at least 0), g_lag[4].u_lag.macro_addr[7]$_DFF_P_/QN to g_lag[4].u_lag.u_acc.u_macro/addr_in[7]; 4 of 38762 endpoints miss, by 0.009432 ns in all
            fail hold/shift/SS: (as func)
            fail hold/shift/FF: (as func)
    FAIL  drc          3 of 5 items passed, 2182 s
            fail rule/M5.W.3: 12 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (10.22, 39.05) ... ; stock blocks have none
            fail rule/M7.W.2: 150 of 'Max. horizontal width of M7 : 640nm' at (139.96, 136.10) ... ; stock blocks have none
    FAIL  ir           0 of 2 items passed, 2522 s
            fail drop/VDD: 8.4476 % (at most 3), 59.1 mV at u_ingest.u_buffer_a.u_macro (6.34, 22.56)
            fail drop/VSS: 10.289 % (at most 3), 72 mV at u_ingest.u_buffer_b.u_macro (22.702, 22.176)

Passed: size, structure, bench, design, equiv, coverage, crossings,
mutants, gatesim (24 of 24), lvs, placement, power, grid, parasitics,
corners, exceptions, constrained, clocks, sdc, macros, rtl. Antenna is N/A
(the kit has no antenna rules) and lock is N/A in the clone, which has no
lock folder beside it. Setup passes in both modes at every corner.

Worst path of each group in mode func, from sign-off's timing reports
(slack in ns)::

    SS setup  clk_core    u_packet.u_fifo.level[1] -> u_packet.u_former.outstanding[5]            +0.0418
    SS setup  clk_fabric  res_ready (port) -> u_packet.u_fifo.release_gray[5]                      +0.1390
    SS setup  max delay   scan_en (port) -> u_registration.u_queue.g_entry[6].stored[67]/SE       +0.1518
    SS hold   clk_core    scan_in[0] (port) -> u_ingest.read_a[4]/SI                              -0.0002
    SS hold   clk_fabric  scan_in[7] (port) -> u_reset.fabric_retime_fabric[0]/SI                 +0.0130
    FF hold   clk_core    g_lag[4].u_lag.macro_addr[7] -> g_lag[4].u_lag.u_acc.u_macro addr_in[7] -0.0066
    FF hold   clk_fabric  scan_in[7] (port) -> u_reset.fabric_retime_fabric[0]/SI                 +0.0029

A second ``signoff run`` on run 8's files, from the repository at 2cd23cf
with signoff/pending filled in (``-j 6``, no ``--record``), printed lock
PASS (against the locked limits, which the clean clone could not reach),
the same passes, and OPEN for electrical, slack, ir and drc: each failing
item matched a pending row. It had not reached its verdict line when this
record was written (its rtl and routing checks were still running).

Project checks of make signoff
------------------------------

On the final database and netlist, after ``signoff run``:

* ``make clock-check`` (extracted parasitics, no derates) fails in both
  modes: clk_core insertion 393.8 / 304.1 / 256.7 ps and skew 113.0 / 89.9 /
  78.5 ps at ss / tt / ff, worst clock pin slew 56.5 ps at tt; clk_fabric
  passes.
* ``make scan-shift``: SCAN SHIFT PASS, 8 chains of 18,758 flops, 19,412 bits
  out (111 s).
* ``make four-state``: PASS, res_valid, res_last and scan_out known after
  reset.
* scripts/check_floorplan.py: 9 passed, 0 failed (utilization 54.0%, aspect
  1.600:1, 8 chains, spares 2.50% of 106,312 instances within 17.4 um, SLVT
  1.5%).

make ended with exit status 2, from the sign-off verdict and the clock tree
check.

Causes, as far as read:

* Hold: the flow repaired hold to 10 ps at global route with estimated
  parasitics. Its final stage then reported hold misses of up to 60.9 ps at
  ss, and a separate timing session at ff found 725 failing endpoints (worst
  -44.2 ps), where sign-off finds five. The cause was in the flow's own
  timing: after extract_parasitics it timed without reading the result back
  as SPEF, so its report ran on wires without parasitics (setup +110 ps
  against sign-off's +41.8). flow/extract.tcl now writes the extracted
  parasitics as SPEF and reads them back for each corner, and sets the cut
  layers' resistance from the platform's setRC.tcl, as the kit's technology
  LEF gives none. With it, the hold ECO stage (flow/eco_hold.tcl) sees run
  8's routed database as sign-off does: setup +41.8 ps, hold +0.1 ps at ss,
  +0.3 at tt and -6.6 at ff. A first ECO run before this fix added 909 cells
  against the wrong view and was stopped. The second, with the fix, added 714
  cells and routed 1,425 nets globally, but its detailed route took up every
  net again rather than the changed ones: 1,005,126 violations at 30% of the
  first iteration, with 45 GB in use, so it was stopped. The ECO stage is
  therefore not in the chain to the final stage yet, and run 8's hold misses
  stand.
  The final stage at commit 9419667 (``make final`` on a copy of run 8's
  routed database, with the SPEF read back) reports setup +41.8 ps at ss and
  worst hold -6.6 ps, hold +0.1 ps at ss: the same as sign-off.
* DRC: both rules fire on the macro grid's via stacks (M7 pads as wide as the
  M9 straps; M5 patches at one strap by a macro edge). The core stacks were
  narrowed in 1fc561a; the macro grid's were not.
* IR drop: worst at the two ingest buffers in the bottom-left corner; not yet
  analysed.
* Slew at ff: nine pins of one placement buffer's net, 6.6 ps over.
