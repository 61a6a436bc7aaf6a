Run L8-3: the derivative with the chain end flops, to GDS and sign-off
======================================================================

Run L8-3 takes the eight-channel derivative of the current RTL (the fixes of
findings P1 to P5, and ``pointer_clear`` in a file of its own) from an empty
build folder to GDS and its sign-off, with the scan stitch that ends each
chain on a flop of its own (design review, P6). It runs in one clone and
build folder at ``THREADS=8`` and the route's pinned 10 threads, from 15:19
(UTC, 29 December): synthesis, floorplan and grid with ``make l8-pdn`` at
commit 79914af, then ``make l8-grt``, ``make l8-route`` and ``make
l8-signoff`` at commit 5297ec9, whose only flow change is the stitch at
global placement, so the earlier stages' stamps are those of 5297ec9. Beside it, the base was taken through global route at the same
commit in another build folder (run 19, to global route) to see the end flops
through the base's clock tree.

Synthesis
---------

.. list-table:: cells in the synthesis log, macros included
   :header-rows: 1

   * - netlist
     - cells
   * - derivative, run L8-3
     - 111,888 (run L8-2: 111,888)
   * - base, run 19
     - 101,687 (run 18: 101,675)

The derivative's count is run L8-2's. The base's differs by 12 cells from
run 18's, whose synthesis read ``pointer_clear`` from rtl/result_fifo.sv; the
cause of the difference was not looked for, since the base is not laid out
in this run.

Scan chains
-----------

The stitch at global placement, from the base's log::

    [INFO FLW-0045] Scan chain 0 on clk_core: 2652 flops and its end flop
    ...
    [INFO FLW-0045] Scan chain 7 on clk_fabric: 176 flops and its end flop

``scripts/check_floorplan.py`` on the base's placed database passes 9 of 9
(chains: 8 chains of 2653, 2654, 2654, 2653, 2654, 2654, 2654, 177 flops).
The tree stage reorders by clock leaf and keeps each end flop last: 12,880
leaf crossings before and 1,467 after in the derivative (11,533 and 1,356 in
the base).

Timing through global route
---------------------------

.. list-table:: ss unless stated; slack in ps
   :header-rows: 1

   * - stage
     - run L8-3 (derivative)
     - run 19 (base)
   * - placement, setup WNS (ideal clocks)
     - -18.0
     - met
   * - clock tree, setup clk_core
     - +3.5
     - +1.6
   * - hold cells at the tree, at global route
     - 1,890, 171
     - 1,714, 190
   * - global route, setup clk_core
     - -2.6
     - +0.7
   * - global route, hold clk_core at ff
     - +10.0
     - +10.0
   * - global route overflow
     - 0
     - 0

The derivative's worst path at global route ends on a clock gate's enable in
the registration's transform (``u_ingest.proj_first`` to
``u_registration.u_fft.u_clock_gate.u_icg_copy126``, -2.6 ps); the next
endpoint meets timing. At placement the worst path is the readout tail's word
count, as in run L8-2. Detailed route was started at 16:15 on -2.6 ps, since
run L8-1 gained 46 ps from global route to the extracted final timing.

Four-state on the global-route netlists
---------------------------------------

Before detailed route, a netlist was written from each global-route database
(the final stage's net renaming, then ``write_verilog`` without taps and
fillers, a scratch script outside the repository) and
``scripts/four_state.py --netlist`` run on it::

    four-state: .../base_grt.v, 103424 cells, 18761 flops, 0 physical-only cells left out
    PASS four-state: res_valid, res_last and scan_out known after reset in .../base_grt.v
    four-state: .../l8_grt.v, 113782 cells, 20325 flops, 0 physical-only cells left out
    PASS four-state: res_valid, res_last and scan_out known after reset in .../l8_grt.v

These are not the delivered netlists: the ECO, the spare stubs and the
final stage come after. Run 18's final netlists, without end flops, fail the
same check on six ``scan_out`` bits (runs/route-18.rst).

Detailed route
--------------

Started at 16:15 at 10 threads, alone on the machine, with
``scripts/route_memory.py`` sampling its memory; 8_route.odb at 17:10. From
the router's log::

    [INFO DRT-0199]   Number of violations = 28115.     (first iteration)
    [INFO DRT-0199]   Number of violations = 3364.
    [INFO DRT-0199]   Number of violations = 1941.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.         (seventh iteration)
    [INFO DRT-0267] cpu time = 07:17:00, elapsed time = 00:48:39, memory = 39740.25 (MB), peak = 43444.99 (MB)

Pin access took 5 min 15 s before it. The memory sampler's table
(reports/route_memory.tsv) gives a peak resident set (VmHWM) of 42.43 GB and
at least 5.00 GB of the machine available, in the third iteration. Run
L8-1's route took 2 h 29 min at 8 threads; this one took 55 min at 10, with
its first iteration in 15 min 49 s.

ECO, prewire and final stage
----------------------------

``make l8-gds THREADS=8`` from 18:24 ran the rest of the flow from make's
stamps (the route had ended at 17:10; the hour between was not used):

* Routed timing with extracted parasitics (flow/eco_plan.tcl): setup +40.9 ps
  and hold +3.2 ps before the ECO. The plan takes 1 slew buffer (the SI pin
  of ``u_packet.u_fifo.g_entry[6].stored[10]`` at 335.6 ps against 320) and
  4 hold cells in one round, leaving 0 endpoints under 4 ps.
* ECO edit: 5 cells added, 0 resized or moved, 10 nets to route. The ECO
  route: 0 violations in 71 s, 113,079 held nets compared and 0 differing,
  and the V1 guard found nothing to route again.
* Prewire from the derivative's own B1 netlist: the stepping takes clusters
  67, 73 and 91; stubs on 2,361 of 2,380 free spare outputs (0 of the
  stepping's spares without one) and on 97 of the 99 tie pins of those
  clusters (12 of them M2 ports, 2 without a stub); the stub route 0
  violations. 8_prewired.odb at 18:45.
* Final database at 18:50 and GDS at 18:55. The final stage's report
  (reports/final_summary.txt, extracted parasitics), clk_core: setup +40.9 /
  +272.6 / +293.1 ps at ss / tt / ff; hold +13.2 / +13.3 / +4.5 ps. The worst
  setup path is the readout tail's word count, from
  ``u_packet.u_fifo.level[2]`` to ``u_packet.u_readout.words_behind[2]``;
  the worst hold path at ff runs from a spare flop's QN to
  ``u_packet.u_fifo.g_entry[21].stored[19]`` (+4.5 ps).

The routed picture is runs/l8-3-routed.png.

Project checks
--------------

Run by hand from 19:03 on the final database, beside the sign-off run, with
``make l8-four-state``, ``make l8-scan-shift``, ``make l8-clock-check`` and
``scripts/check_floorplan.py ... --macros 14 --die 330.048 206.280`` (the
checks that ``make l8-signoff`` runs after its sign-off run)::

    PASS four-state: res_valid, res_last and scan_out known after reset in build/lopperblade_l8/9_final.v (64.0 s, 42.2 s of it simulating)
    SCAN SHIFT PASS: 8 chains of lopperblade, 20317 flops, 20977 bits out, 8 state snapshots per clock (172 s, 9 s of it to parse and compile)

The four-state check, which run 18's final netlists fail on six ``scan_out``
bits, passes on this delivered netlist: every ``scan_out`` bit is known
after both resets.

Clock check, mode func (shift gives the same figures)::

    clock clk_core func ss: insertion max 285.9 mean 270.1 min 219.6 ps, skew 66.4 ps
    clock clk_fabric func ss: insertion max 175.8 mean 138.3 min 133.6 ps, skew 42.2 ps, worst slew 125.1 ps at scan_end_7/CLK
    clock clk_core func tt: insertion max 235.3 mean 215.4 min 175.5 ps, skew 59.8 ps
    clock clk_fabric func tt: insertion max 151.0 mean 114.2 min 109.9 ps, skew 41.1 ps, worst slew 123.0 ps at scan_end_7/CLK
    clock clk_core func ff: insertion max 211.3 mean 187.5 min 152.7 ps, skew 58.6 ps
    clock clk_fabric func ff: insertion max 138.9 mean 102.3 min 98.1 ps, skew 40.8 ps, worst slew 122.6 ps at scan_end_7/CLK

Both clocks are within the 350 ps insertion and 80 ps skew limits. The fabric
clock's skew is 42.2 ps against run L8-1's 7.6 ps: the fabric chain's end
flop stands at ``scan_out[7]`` by the south pins, far from the fabric's
registers by the east edge, and its clock pin is the tree's worst slew. The
stitch at the head therefore places each end flop beside its chain's last
flop instead (see Outcome).

Outcome: end flops beside their chain
-------------------------------------

At 19:20 the stitch was changed to start each end flop and its tie on the
chain's last flop, for detailed placement to set them beside it, and the
base was taken again through the tree stage in run 19's build folder (the
stamps redo global placement on). From the tree stage's reports, ss unless
stated:

.. list-table::
   :header-rows: 1

   * - base, tree stage
     - end flops at the scan pins (5297ec9)
     - end flops beside the last flop
   * - clk_fabric setup skew at ss / tt / ff (uncertainty and CRPR included)
     - 63.2 / 60.8 / 59.8 ps
     - 54.1 / 52.1 / 51.4 ps
   * - clk_fabric latest register
     - 184.9 ps (u_reset.fabric_retime_fabric[0])
     - 171.0 ps (u_packet.u_stream.skid_valid)
   * - setup slack clk_core, clk_fabric
     - +1.6, +42.9 ps
     - +5.2, +44.7 ps
   * - hold cells at the tree
     - 1,714
     - 1,695

The floorplan check passes 9 of 9 on that placement. Run L8-3's database was
made with the end flops at the scan pins and rebuilds at commit 5297ec9; the
head's stitch has not been taken through a detailed route.

Sign-off
--------

``signoff run signoff/lopperblade_l8.toml -D build=build -j 7 --record --out
build/signoff/l8`` (``SCAN_ENABLE_FREE`` unset, as make runs it), from 19:03
on the final database, ended at about 20:30::

    FAIL  clocks       14 of 16 items passed, 3849 s
            fail slew/func/TT: 123.04 ps (at most 60), scan_end_7/CLK; 1 of 20325 pins over
            fail slew/shift/TT: 123.04 ps (at most 60), scan_end_7/CLK; 1 of 20325 pins over
    FAIL  ir           2 of 3 items passed, 4613 s
            fail pending/drop/VDD: nothing fails under the pending row lopperblade-l8:ir:drop/VDD: remove the row
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=512 bench_latency_cycles=241 synth_cells=1.1187e+05 die_area_um2=68082 core_area_um2=66312 cell_area_um2=17778 wire_length_um=7.3872e+05 power_mw=112.97 period_ns=0.97656 setup_slack_ns=0.040911 hold_slack_ns=0.004465 timed_endpoints=86222 exceptions=10 excepted_endpoints=600 max_delays_ns=0.97656
    SIGNOFF FAIL lopperblade-l8 (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, design, bench (16 of 16), equiv, coverage,
crossings, lvs, placement, grid, mutants, gatesim, drc (0 violations,
65,363 markers in classes that stock blocks break too, on 143 of 714
windows), rtl, electrical, parasitics, slack, corners, macros (19 of 19),
exceptions, constrained, sdc, power (112.97 mW), routing (0 router
violations) and goals.

* ir: the static drop passes on both rails (worst 2.25%, 15.7 mV). The
  check failed only because the pending row of run L8-1's VDD drop (3.14%)
  no longer has anything under it; the row is removed.
* clocks: the fabric chain's end flop, stood at ``scan_out[7]``, takes the
  fabric tree's clock to the south pins, and its clock pin's slew is 123.0
  ps at TT against 60. It is listed in signoff/pending. With the head's
  stitch (end flops beside their chain's last flop), the base's tree stage,
  measured by ``make clock-check DATABASE=build/lopperblade/6_cts.odb
  CLOCK_CHECK_MODES=func CLOCK_CHECK_CORNERS=tt`` on placement parasitics,
  gives::

      clock clk_fabric func tt: insertion max 136.7 mean 133.2 min 129.7 ps, skew 7.1 ps, worst slew 118.1 ps at clkbuf_0_clk_fabric_root8772/A, register mean 133.2 ps, 181 registers, 0 macros, 250 tree pins

  where the worst slew is at the tree's root buffer, not at a register's
  clock pin. The derivative has not been laid out with it.

The run's figures are in runs/signoff.csv (rows lopperblade-l8). The verdict
stands as it came; the sign-off was not run again with the pending rows
changed.
