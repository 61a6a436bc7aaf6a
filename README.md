# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 11, routed: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-11.png)

## Status

Run 11 is the head's build: `make signoff` in one clone, whose stages through
global route were built at commit 7d97d6a (run 10) and whose inputs have not
changed since, detailed route at 46f358b, and everything after at 26cb559
(runs/route-11.rst). It is the first routed build of the designed clock tree
and of the grid on the macros' own pin rows. Its base `signoff run` gives
**SIGNOFF FAIL** on one check: the DRC deck finds one V1.S.2 marker (V1
corner-to-corner spacing) at a clock net's via, which the router placed and
the kit's LEF does not describe. The other 26 checks pass, with setup
+42.9 ps, hold +1.0 ps, IR drop 2.04% and 2.29%. The lock check was N/A in
the clone, which has no locked files beside it; `signoff lock` in the
checkout passes. The project's clock, scan shift, four-state and floorplan
checks and the views' read-back all pass. The clock trees meet 350 ps of
insertion and 80 ps of skew at every corner in both modes (282.5 ps and
60.8 ps at ss). The marker stands in signoff/pending; the planned fix, an
ECO step that routes that net again, is not written. B1 on this base gives
SIGNOFF FAIL on the same marker, with its [frozen] M1 item open. Commits
after 26cb559 change only records, documents and signoff/pending.

Run 9c, run 8's routed database taken through the ECO stages of commit
7d97d6a with the stock clock tree, remains the last base to give SIGNOFF PASS
(28 checks, runs/route-9c.rst); its own clock check fails.

RTL freeze: the RTL is frozen as of commit 059b645 (unchanged since then).
From here on an RTL change needs a reason from a report, a review or a failing
test, recorded with the change.

Closed:

* Specification (doc/specification.rst, doc/interface.rst,
  doc/physical.rst, doc/integration.rst) and the design review table
  (doc/design_review.rst).
* Bit-exact Python reference model and the generated cases in tests/cases/.
* Full RTL at six lag channels (``LAG_CHANNELS`` = 6). The cell count is
  corrected to the synthesized size, about twice the plan's estimate, with
  its causes in runs/synthesis-size.rst and the outline derived from it in
  doc/physical.rst.
* Testbench, coverage and mutants: bench 16 of 16, coverage 100% of lines
  and branches, mutants 30 of 30 in the first draw and 19 of 20 in the
  control draw. The result FIFO survivor is caught by a slow fabric pass of
  the backpressure run (runs/mutants.rst).
* Clock trees by design: the trunk tree (`CLOCK_TREE=trunk`) routed and
  extracted in run 11 gives clk_core 282.5 / 232.1 / 208.5 ps insertion and
  60.8 / 54.7 / 53.8 ps skew at ss / tt / ff, both modes, macro clock pins
  included (`make clock-check`, runs/route-11.rst).
* Static IR drop: 2.04% on VDD and 2.29% on VSS in run 11's sign-off (limit
  3%). Over a macro each M8 strap runs on its own net's M4 pin row
  (runs/route-9c.rst, runs/ir-9.rst for the trace by layer).
* Hold and slew: the ECO stage adds 19 hold cells and one slew buffer in run
  11, and sign-off passes hold (+1.0 ps at ff) and slew at every corner in
  both modes. The hold margins (10 ps at the tree and global route, 4 ps in
  the ECO) are kept after measuring the difference between the global route
  estimate and extraction on every endpoint (runs/route-11.rst).
* ECO on the routed database: only the changed nets are routed, with every
  other wire held; in run 11, 40 nets in 292 s at 8 threads, 104,859 held
  nets unchanged (runs/eco-route.rst, runs/route-11.rst).
* Project checks on run 11's final database: scan shift through 8 chains of
  18,758 flops, four-state, and the floorplan, scan, spare and SLVT check (9
  of 9) pass.
* Hand-off views, built by make for both revisions and read back by a small
  top level in OpenROAD and OpenSTA (`make views-check`, `make b1-views`),
  pass on run 11's base and B1, both in run 11's make signoff, and on run 9c's
  B1 (runs/views-readback.rst).
* Spare-cell maps for the base (doc/spare_cells.csv) and for B1
  (doc/spare_cells_b1.csv, 20 of 2,660 spares used, from run 11's B1 edit).
* `make ci` passes on a clean clone with an empty HOME (commit c1ef7d8 in
  20 min 58 s; ea3436a in 17 min 47 s beside run 11's detailed route).

Open:

* DRC: one V1.S.2 marker in run 11 (signoff/pending): a router V1 via 18 nm
  corner to corner from a V1 drawn inside an ICGx8DC cell, which the LEF
  gives only as an obstruction. The deck runs on 124 of the die's 620
  windows, and a scan of the GDS without the deck's end-cap condition finds
  394 router vias within 23 nm of a cell's own V1, so there may be more. The
  fix, an ECO step that routes such nets again with the places blocked, is
  not written.
* The ECO plan of run 11 timed the tree's 383 trunk and leaf nets without
  parasitics: each carries its driver's name, and OpenSTA read the SPEF
  nodes of those nets as pins of the instance (1,001 warnings). The final
  stage renames them, so the final timing and sign-off are right, but the
  names should be given at the tree stage and the extraction should fail on
  such warnings; neither is done yet.
* Tree-stage hold cells: 6,755 in run 10's tree stage, 76% on scan SI paths.
  Reordering the chains by clock leaf after the tree leaves 1,895 in a trial
  (runs/scan-reorder-trial.rst); it is not yet in the tree stage.
* B1 stepping on run 11's base: the spare-cell edit connects 20 spares and
  routes 44 nets to no violation with 104,874 held nets unchanged, and no
  cell is added, removed, moved or resized. Its `signoff run` gives SIGNOFF
  FAIL, 26 checks passed: the deck fails on the base's V1.S.2 marker, and
  the [frozen] M1 item is open (43 nets; every ASAP7 pin is on M1 and the
  base draws no V1 via on a spare's output, so a change to the base is
  needed, signoff/pending, runs/b1-eco.rst). The XOR through M1 finds 44 polygons (0.0085 um2) on M1 alone (on run 9c, V1 pads past the ends of pins); the front end and V0 are equal.
* Release 1.0 is not declared: neither revision gives SIGNOFF PASS at the
  head.
* Mutant 102 of the control draw (``readout_sequencer``, ``~cut`` stuck at
  1 in ``count_due``) survives in every run, run 11's included. runs/mutants.rst
  argues that the FIFO reset blocks its extra count request; no test or
  proof shows that it is equivalent.
* Of the review findings, R4, R11 and parts of R5, R8 and D3 have not been
  shown failing without their fix (doc/design_review.rst).

## Targets and results

Figures from run 11 (commit 26cb559, runs/route-11.rst) unless the row says
otherwise.

| target | requirement | measured | source |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run 11 sign-off |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run 11 sign-off |
| setup at SS | slack at least 0 | +42.9 ps (ss, func); every corner and mode passes | run 11 sign-off |
| hold at SS, TT, FF | slack at least 0 | +11.5 / +10.3 / +1.0 ps at ss / tt / ff, both modes | run 11 sign-off |
| hold buffers | as few as the tree allows | 6,755 at the tree, 560 at global route, 19 in the ECO; 1,895 at the tree with the chains by clock leaf (trial) | runs 10 and 11, scan reorder trial |
| insertion delay | at most 350 ps | clk_core 282.5 / 232.1 / 208.5 ps at ss / tt / ff, both modes (extracted) | run 11, `make clock-check` |
| skew | at most 80 ps | clk_core 60.8 / 54.7 / 53.8 ps; clk_fabric 12.3 / 12.2 / 12.6 ps | run 11, `make clock-check` |
| outline | 1.6:1, 54% utilization | 305.4 x 190.9 um core (1.600:1), 54.5%, die 59,963 um2 | run 11, scripts/check_floorplan.py |
| global route | no overflow on M2 to M7 | 0 overflow, 15.66% usage | run 10's global route, which run 11 carries on |
| detailed route | no violation | 0; 0 after the ECO route | run 11 |
| static IR drop | at most 3% per rail | 2.04% VDD, 2.29% VSS | run 11 sign-off |
| DRC | no class beyond a stock block's | 1 V1.S.2 marker (deck on 124 of 620 windows) | run 11 sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | run 11 sign-off |
| SLVT share | at most 32% of cells | 1.2% of 105,729 cells | run 11, scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.52% of 105,729 instances, 18.3 um | run 11, scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes | run 11 |
| power | (reported) | 100.2 mW | run 11 sign-off |
| cells | about 52,000 (plan estimate) | 98,427 at synthesis, corrected in doc/physical.rst | run 11 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (drc), 26 passed; lock N/A in the run's clone, `signoff lock` passes in the checkout | run 11 |

B1 (run 11's B1 edit in the same make signoff, `signoff run signoff/lopperblade_b1.toml`):

| target | requirement | measured |
|---|---|---|
| equivalence with the B1 RTL | proved | passes |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 (44 nets routed again) |
| placement, base layers, pins, outline | as the base | 0 changes each |
| layers through M1 | as the base | 43 nets own V1 via places that differ (open); XOR: 44 polygons on M1, 0.0085 um2 |
| setup and hold | slack at least 0 | +41.7 ps, +1.0 ps |
| static IR drop | at most 3% per rail | 2.04%, 2.29% |
| DRC | no class beyond a stock block's | the base's 1 V1.S.2 marker |
| LVS | clean | passes |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (drc), open: frozen; 26 passed |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file; top `lopperblade` |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, unit tests of each RTL unit, model and flow check tests |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan and scan targets, spare-cell map) |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface note, physical design note, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stages into `build/lopperblade/`; `eco` plans slew and hold edits from extracted timing, draws the grid again, and routes only the changed nets |
| `make signoff` | every stage to GDS, then three branches side by side: the base's `signoff run`; the project's clock, scan, four-state and floorplan checks with the base's views and their read-back; and B1 (the spare-cell edit on the base's final database, its `signoff run`, four-state check, XOR through M1 against the base, and its views with their read-back); fails if any branch failed (`SIGNOFF_JOBS` checks at a time in each `signoff run`) |
| `make clock-check scan-shift four-state` | the project's clock tree, scan shift and four-state checks |
| `make views` | the hand-off views: abstract LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by mode written resolved |
| `make views-check` | reads the views back as a top level would (tests/top/) |
| `make b1-function b1-synth b1-layout b1-xor b1-views` | the B1 stepping: patched copy, bench, synthesis, spare-cell edit, XOR through M1, and B1's views with their read-back (eco/b1.mk) |
| `scripts/ir_trace.py`, `scripts/hold_cells.py` | the IR drop by layer along the worst pin's feed path, and the hold cells by the endpoint they serve |
| `make congestion` | the global route estimate of the placed database |
| `make picture` | the layout picture of the placed database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
