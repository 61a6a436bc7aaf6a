Run L8-1: the eight-channel derivative's first pass
===================================================

Run L8-1 builds ``lopperblade-l8`` (``LAG_CHANNELS`` = 8, 14 macros) with
``make l8-<stage> THREADS=8`` from the checkout (commits 71cd4ae to
2c55846 for the flow; no flow script changed between them), on a 15-core,
47 GB machine, into ``build/lopperblade_l8/`` beside a base built in the
same session through global placement. Every stage runs the base's flow
scripts unchanged; only make's variables differ (derivative/l8.mk). This
record is written as the run goes; each section names the stage and the
time its database was written (UTC, 2026-12-27).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - database written
     - time taken
   * - synthesis
     - 21:22 (again at 21:29, below)
     - 4 min
   * - floorplan and grid
     - 21:30, 21:31
     - 1.5 min
   * - global placement
     - 21:38
     - 7.5 min
   * - detailed placement
     - 21:43
     - 4.5 min
   * - clock trees and hold repair
     - 22:13
     - 30 min
   * - global route and repair
     - 22:23
     - 10 min
   * - detailed route
     - 00:54 (started 22:25, 8 threads)
     - 2 h 29.5 min
   * - routed-database ECO, prewire, final stage, GDS and sign-off
     - ``make l8-signoff THREADS=8 SIGNOFF_JOBS=5`` from 00:54
     - below

Synthesis ran a second time at 21:26 because the design JSON, which the
synthesis stamp hashes, gained the bench's ``+cases`` entries; the netlist's
later stamps showed no change beyond it. At 21:46 a congestion estimate given
``THREADS=4`` rewrote the global placement stamp (the thread count is part of
every stamp from placement on) and started placement again; it was stopped
before it wrote anything and the stamp was restored to its 8-thread content,
after which ``make -n l8-place THREADS=8`` listed no stage. Every later
command of the derivative in this record was given ``THREADS=8``.

Synthesis and outline
---------------------

``make l8-synth``::

    PASS macro count: 14 macros (fakeram_256x128 10, fakeram7_256x256 1, fakeram7_256x32 2, fakeram7_128x64 1)

The same check on the base's six-channel netlist of this session fails, as
the derivative's flow would on it::

    $ python3 scripts/macro_count.py build/lopperblade/1_synth.v 14 fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_128x64
    FAIL macro count: build/lopperblade/1_synth.v holds 12 macros, 14 expected (fakeram_256x128 8, fakeram7_256x256 1, fakeram7_256x32 2, fakeram7_128x64 1)
    exit 1

The floorplan's outline report (build/lopperblade_l8/reports/floorplan_outline.txt)::

    cell area              14996.4 um2
    cell area grown        17995.7 um2 (x 1.20)
    macro area             17901.2 um2
    core                   325.728 x 203.580 um (754 rows)
    die                    330.048 x 206.280 um
    utilization               54.1 % with grown cells
    utilization now           49.6 %

and its log: ``North row: 11 macros, 6 channels of 20.78 um``. Synthesis
counted 108,612 cells (macros included) against the base's 98,742 in the
same session. The physical design note derives the outline and the channel
widths (Eight-channel derivative).

Placement
---------

``scripts/check_floorplan.py build/lopperblade_l8/5_dpl.odb --macros 14
--die 330.048 206.280``: 10 passed, 0 failed (utilization 52.1%, aspect
1.600:1, outline 68,082.3 um2, six channel mouths blocked, 11 macros in the
north row in the plan's order, 8 chains of 2,878 flops and one of 176, 140
spare clusters with 2,800 cells, 2.62% of 106,983 instances). The placed
picture is runs/l8-placed.png.

At detailed placement the flow's own estimates give WNS 0.0 and TNS 0.0 at
ss, worst hold +20.8 ps, and a static drop of 2.43% on VDD and 2.59% on VSS
(the placed check, with the committed feed points).

Congestion estimate on the placed database (``make l8-congestion``, M2 to
M7 at 0.25 adjustment): no overflow on any layer; M2 30.9%, M3 27.1%, M4
11.7%, M5 3.4%, M6 6.1%, M7 0.2%; 854,329 um of wire.

Clock trees
-----------

The trunk's level budget at ss, from ``reports/clock_trunk.txt`` of the
derivative, beside the base's budget and its tree-stage measurement (physical
design note, Trunk):

.. list-table::
   :header-rows: 1

   * - level
     - base budget (ps)
     - base measured, mean / latest
     - derivative cells
     - derivative, mean / latest
   * - root
     - 30
     - 29.4
     - 1 BUFx24
     - 29.6
   * - level 0
     - 80
     - 79.9
     - 1 BUFx24
     - 81.6
   * - level 1
     - 125
     - 122.8 / 123.0
     - 2 BUFx24
     - 126.3 / 126.6
   * - level 2
     - 165
     - 159.6 / 163.0
     - 4 BUFx24
     - 163.3 / 163.6
   * - level 3
     - 215
     - 209.7 / 219.9
     - 16 (5 BUFx24, 8 BUFx10, 3 BUFx8 after sizing)
     - 215.9 / 223.2
   * - taps
     - 265
     - 260.6 / 275.2
     - 150
     - 268.2 / 281.2
   * - leaf drivers
     - 300
     - 290.3 / 303.6
     - 864 gate copies, 230 leaf buffers (1,171 drivers after sizing)
     - 297.6 / 309.1
   * - registers
     - 305, latest 320
     - 299.8 / 315.0
     - 20,150
     - 307.4 / 321.3

``make l8-clock-check`` at ss on the tree stage's database and on the
global route's (placement-estimated parasitics, both modes, PASS)::

    clock clk_core func ss: insertion max 321.3 mean 307.4 min 256.6 ps, skew 64.7 ps, worst slew 96.3 ps at macro_clkbuf_11/A, register mean 307.4 ps, 20150 registers, 14 macros, 22875 tree pins
    clock clk_fabric func ss: insertion max 171.5 mean 166.9 min 163.5 ps, skew 8.1 ps, worst slew 137.9 ps at clkbuf_0_clk_fabric_root8999/A, register mean 166.9 ps, 180 registers, 0 macros, 249 tree pins

Insertion meets the aim of about 320 ps. Skew misses the aim of 55 ps by
9.7 ps, within the 80 ps limit: the registers lie within 14 ps of their
mean, and the earliest pins are three macros fed from a last-level node
(raw lags 3 and 4 and the binned macro, 45 to 51 ps ahead of the register
mean at ss; reports/macro_clocks.txt). Routing added about 12 ps in the
base, which would bring the routed skew to about 77 ps. The tree was not
built again within this run.

Hold repair added 1,889 instances at the tree stage and 162 at global
route.

Global route
------------

No overflow (M2 39.3%, M3 35.2%, M4 19.2%, M5 8.6%, M6 6.3%, M7 0.4%).
After repair (reports/grt_summary.txt): setup +2.7 ps at ss (clk_core),
+180.0 ps at tt; the crossing's maximum delay +14.5 ps at ss; hold +28.4 /
+18.3 / +10.0 ps at ss / tt / ff on clk_core. The worst setup path runs
from ``u_registration.u_product_upper.factor_real_q[4]`` to
``u_registration.u_product_upper.u_multiplier.imag_carry_q[21]`` (+2.7 ps);
the worst hold path at ff is a delay line of the transform,
``u_registration.u_fft.u_stage_1...u_lower_line.slot[3][16]`` to
``slot[4][16]`` (+10.0 ps, the repair margin).

Released base
-------------

**Stamps.** ``tests/flow/base_unchanged.sh e2220ef`` makes a scratch base and
B1 build at e2220ef (run 17's flow; the release's commit 0f550a3 has the same
flow) with a placeholder for every stage's output, each stage's content stamp
written by that commit's own rules in stage order, and then asks the
checkout's make, dry (``make -n``), for the base's final database, GDS and
views, and B1's netlist, layout and views. The stamps are now written under
``make -n`` too, so a dry run lists only the stages whose inputs changed::

    PASS base unchanged: 13 stamps equal to e2220ef's; make -n runs no stage of the base or B1

It passed at 2c55846 and at 4293d12. With one comment line added to
flow/floorplan.tcl in a scratch clone it fails, as it must::

    FAIL base unchanged: make -n would run these base or B1 recipes:
    openroad -no_init -exit flow/floorplan.tcl > .../build/lopperblade/logs/floorplan.log 2>&1 || { ...
    FAIL base unchanged: stamp contents differ from e2220ef's:
    < 2b0faba455cac08ea8f04013888dff09  floorplan.sha256
    > 3832921041406e65228208c72937ca39  floorplan.sha256

This stands in for ``make -n signoff`` on a fully built base: no full base
build was made in this session, and ``make -n signoff`` itself would run the
sign-off branches' recipes, which call make. The base's own floorplan of this
session gives run 17's outline (309.744 x 193.590 um, 707 rows).

**Folders.** The base's synthesis, floorplan, grid and global placement
(``make synth b1-synth`` and ``make ci-flow THREADS=4`` at 71cd4ae, 21:18 to
21:35) stood in ``build/lopperblade/`` and ``build/lopperblade_b1/`` while the
derivative ran beside them. Their md5 at 21:42, before the derivative's
placement ended, and again after its global route and during its detailed
route:

.. list-table::
   :header-rows: 1

   * - file
     - md5, both times
   * - build/lopperblade/1_synth.v
     - 863353db575cd1d0afe76f519fb185cc
   * - build/lopperblade/2_floorplan.odb
     - a336711ca7ef4ccd785df5c17147f52e
   * - build/lopperblade/3_pdn.odb
     - 5fdd1f2b8a460429f15ad0476ff5a949
   * - build/lopperblade/4_gpl.odb
     - 1108fa83005e02f94bc56ce14da78add
   * - build/lopperblade/scan_chains.tsv
     - 27af55cb32d34462b01cf8b7cdc0aecc
   * - build/lopperblade_b1/1_synth.v
     - 4e82338ddf26b7579ec91eb4d3a5a04b

One file was added to the base's folder in between: the detailed placement
stamp, written by a dry run of the base's own ``make -n place`` at 21:49, not
by a derivative target. The base's final database and B1's were not built in
this session, so their md5 could not be compared.

Detailed route and its memory
-----------------------------

``make l8-route THREADS=8 L8_ROUTE_THREADS=8``, with nothing else running
after 22:31 (a clock check on the global route's database ended then). The
router ended with 0 violations: 27,930, 3,572, 1,982, 48, 17, 11 and 0 at the
end of each iteration (the base's run 17: 15,210, 2,028, 1,202, 26, 1, 1 and
0), 1,099,273 vias, in 2 h 09 min of routing after 20 min of pin access and
track assignment::

    [INFO DRT-0267] cpu time = 15:55:05, elapsed time = 02:09:07, memory = 39476.35 (MB), peak = 42490.57 (MB)

scripts/route_memory.py sampled the router every 5 s (started beside it with
``--limit-gb 4``, which would have stopped the router had less than 4 GB
stayed available). Its table, resident memory by the router's step::

    # stage | peak resident GB | least available GB
    before the router's first step | 1.70 | 44.22
    pin access. | 1.98 | 43.78
    track assignment. | 3.50 | 43.26
    routing data preparation. | 3.38 | 43.39
    0th optimization iteration. | 40.19 | 6.27
    1st optimization iteration. | 41.45 | 5.06
    2nd optimization iteration. | 41.16 | 5.33
    3rd optimization iteration. | 40.59 | 5.88
    4th guides tiles iteration. | 39.47 | 6.91
    5th guides tiles iteration. | 39.01 | 7.18
    6th stubborn tiles iteration. | 40.38 | 6.08
    peak resident (VmHWM) | 41.49 |

(GB here is 2^30 bytes; the machine has 47.2 of them.) The first iteration
reached 40.2 GB, and the whole run peaked at 41.5 GB in the second, against
the base's 39.4 GB at 8 threads in run 17: 5.3% more, not the 14% that
scaling by area gave. At least 5.06 GB stayed available throughout, so 8
threads leaves the 4 GB that the machine needs; the derivative's detailed
route is pinned at 8 (``L8_ROUTE_THREADS := 8`` in derivative/l8.mk, which
make passes as ``ROUTE_THREADS``, the detailed route's stamp entry). No other
count was run.

ECO, prewire and final stage
----------------------------

``make l8-signoff THREADS=8 SIGNOFF_JOBS=5``, started at 00:54 when the
detailed route ended, ran the rest of the flow from make's stamps:

* Routed timing with extracted parasitics (flow/eco_plan.tcl): setup +49.2 ps
  at ss, hold -0.9 ps before the ECO. The plan takes 1 slew buffer (an ICG
  enable of the result FIFO at 326 ps against 320) and 5 hold cells in three
  rounds, leaving 0 endpoints under 4 ps.
* The ECO route (flow/eco_route.tcl) routed the 11 changed nets with every
  other wire held: 0 router violations, 109,909 held nets compared and 0
  differing; the V1 guard then found one router V1 too close to a cell's V1
  and routed its net again from a scratch design (0 violations, nothing
  left in the second round). 8_eco.odb at 01:17.
* Prewire from the derivative's own B1 netlist
  (``build/lopperblade_l8_b1/1_synth.v``): the stepping takes clusters 56,
  57 and 85; stubs on 2,366 of 2,380 free spare outputs and on all 99 tie
  pins of those clusters (12 of them M2 ports); the three tie nets routed
  again from the stubs with 0 violations. 8_prewired.odb at 01:25.
* Final database at 01:34 and GDS at 01:40. The final stage's own report
  (reports/final_summary.txt, extracted parasitics): setup +49.2 / +201.8 /
  +238.1 ps at ss / tt / ff; hold +7.9 / +9.4 / +4.1 ps on clk_core. The
  worst setup path runs from ``u_packet.u_former.outstanding[2]`` to
  ``outstanding[5]``; the worst hold path at ff is a lag channel's write data
  into its macro, ``g_lag[6].u_lag.macro_wdata[96]`` to
  ``g_lag[6].u_lag.u_acc.u_macro`` (+4.1 ps), and at ss ``scan_in[1]`` to
  ``u_registration.reference_q[52]`` (+7.9 ps).

The routed picture is runs/l8-1-routed.png. The south-east corner beside the
result pins holds only the packet unit's few cells and spare clusters, as in
the placed picture; the rest of the core is at about the base's density.

Project checks
--------------

Run by hand from 01:40 on the final database, beside the sign-off run, with
the commands of ``make l8-signoff`` (which runs them again after its
sign-off):

* ``scripts/check_floorplan.py build/lopperblade_l8/9_final.odb --macros 14
  --die 330.048 206.280``: 10 passed, 0 failed (utilization 53.6%, outline
  68,082.3 um2, 11 north-row macros, 8 chains, 140 spare clusters with
  2,800 cells, 2.53% of 110,613 instances, SLVT 1.3%).
* ``make l8-four-state``: PASS, res_valid, res_last and scan_out known after
  reset. The target then simulated the patched RTL, not this run's final
  netlist, so it is no check of the delivered netlist.
* ``make l8-clock-check`` (extracted parasitics, one session per mode and
  corner):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion max / mean / min (ps)
     - skew (ps)
     - worst clock slew (ps)
   * - clk_core ss
     - 285.3 / 267.4 / 217.5
     - 67.8
     - 93.8
   * - clk_core tt
     - 234.9 / 213.9 / 176.0
     - 58.8
     - 88.2
   * - clk_core ff
     - 210.9 / 187.0 / 155.0
     - 55.9
     - 91.1
   * - clk_fabric ss
     - 142.2 / 138.7 / 134.6
     - 7.6
     - 74.9
   * - clk_fabric tt
     - 117.8 / 114.6 / 110.7
     - 7.0
     - 74.5
   * - clk_fabric ff
     - 106.1 / 103.0 / 99.1
     - 7.0
     - 75.8

* ``make l8-scan-shift``::

    scan_shift: build/lopperblade_l8/9_final.v, 110627 instances, 8 chains of 20322 flops
    SCAN SHIFT PASS: 8 chains of lopperblade, 20322 flops, 20970 bits out, 8 state snapshots per clock (147 s, 11 s of it to parse and compile)

The checks ended at 02:02. The shift mode gives the same figures as func at each corner (20,150
registers and 14 macros on clk_core). Routing added 3.1 ps of skew at ss to
the tree stage's 64.7 ps (the base: about 12), and took the insertion from
the placement estimate's 321.3 ps to 285.3 ps; both clocks stay within 350
and 80 ps at every corner.

Sign-off
--------

``make l8-signoff`` started ``signoff run signoff/lopperblade_l8.toml -D
build=build -j 5 --out build/signoff/l8`` at 01:41 on the final database,
beside the project checks above. By 02:51 (the time of this entry) these had
ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  crossings    5 of 5 items passed, 200 s
    PASS  placement    4 of 4 items passed, 390 s
    PASS  lvs          7 of 7 items passed, 782 s
    PASS  gatesim      24 of 24 items passed, 1969 s
    PASS  mutants      2 of 2 items passed, 2227 s
    PASS  parasitics   3 of 3 items passed, 3008 s
    PASS  electrical   13 of 13 items passed, 3008 s
    PASS  slack        42 of 42 items passed, 3014 s
    PASS  corners      11 of 11 items passed, 3014 s
    PASS  grid         7 of 7 items passed, 3137 s
    PASS  rtl          7 of 7 items passed, 3288 s
    PASS  drc          3 of 3 items passed, 3458 s
    PASS  power        4 of 4 items passed, 3490 s

and by 03:06::

    PASS  exceptions   3 of 3 items passed, 4578 s
    PASS  clocks       16 of 16 items passed, 4579 s
    PASS  constrained  19 of 19 items passed, 4579 s
    PASS  sdc          23 of 23 items passed, 4579 s

and frozen, rebuilt and antenna were not applicable (nothing frozen, no
rebuilt view, no antenna rules in the kit). At 03:06, when this record
was last written, the static drop (ir), routing, macros, goals and record
had not reported, and no check had failed; the run was still going and its
verdict is not recorded here. signoff/pending therefore holds no
``lopperblade-l8:`` row.

At 03:12 two more had reported::

    FAIL  ir           1 of 2 items passed, 5174 s
            fail drop/VDD: 3.1433 % (at most 3), 22 mV at macro_clkbuf_4 (237.438, 121.5)
            note: static, with ideal supplies: VDD at the 40 points of power.sources; VSS at the 40 points of power.sources
    PASS  macros       19 of 19 items passed, 5174 s

The VDD drop misses the 3% limit by 0.14 points at a macro clock buffer
south of the north row, with the base's grid and 40 um feed array; VSS
passes. It stands in signoff/pending as ``lopperblade-l8:ir:drop/VDD``; its
path was not traced by layer in this session.
