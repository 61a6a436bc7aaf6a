# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 9c, routed: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-9c.png)

## Status

Run 9c is signed off. It is run 8's routed database (a clean
checkout of commit 1fc561a through detailed route) taken through the stages
that follow it with the scripts of commit 7d97d6a. These are the ECO plan from
extracted timing, the ECO edit with the power grid drawn again under the grid
of commit 1bacec5, the held-wire route of the changed nets, the final stage
and the GDS (runs/route-9c.rst). Its clock tree is still run 8's stock tree.
Its second `signoff run` (commit 3e2e849, after the IR pending rows were
removed) gives **SIGNOFF PASS**, 28 checks passed, and the project's scan
shift, four-state and floorplan checks pass. The project's own clock tree
check fails on that stock tree (insertion and skew, below).

A clean `make signoff` at the head has not finished. Run 10 (commit 7d97d6a,
the designed clock tree and the new grid from synthesis on) reached global
route with no overflow and its clock check passing at every corner on the
placement estimate, and the kernel ended its detailed route for want of
memory while we ran other jobs beside it (runs/route-10.rst).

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
  and branches, mutants 30 of 30 in the first draw. The result FIFO survivor
  is caught by a slow fabric pass of the backpressure run (runs/mutants.rst).
* Static IR drop: 2.03% on VDD and 2.26% on VSS in run 9c's sign-off (limit
  3%), from 8.45% and 10.29% in run 8. Over a macro each M8 strap runs on its
  own net's M4 pin row, so no macro stack is left out (runs/route-9c.rst,
  runs/ir-9.rst for the trace by layer).
* DRC: the macro grid's stacks meet M5.W.3 and M7.W.2, and run 9c's deck
  finds no class beyond a stock block's (on the 124 windows it samples).
* Hold and slew: 46 hold cells and one slew buffer from the ECO stage, and
  sign-off passes hold and slew at every corner in both modes (worst hold
  +4.1 ps at ff in the flow's extracted timing).
* ECO on the routed database: only the changed nets are routed, with every
  other wire held; in run 9c, 92 nets routed to no violation in 13 minutes
  at 4 threads and 104,957 held nets unchanged (runs/eco-route.rst,
  runs/route-9c.rst).
* Project checks on run 9c's final database: scan shift through 8 chains of
  18,758 flops, four-state, and the floorplan, scan, spare and SLVT check (9
  of 9) pass.
* Hand-off views: the SDC of each mode is written resolved and, read alone,
  leaves no endpoint unconstrained in either mode (the shift SDC holds
  ``scan_en`` on the scan flops' SE pins, since the kit's clock-gate model
  drops its clock arc under a constant SE). The views of run 9, written again
  from its final database, were read back by a small top level in OpenROAD
  and OpenSTA (runs/views-readback.rst).
* Spare-cell maps for the base (doc/spare_cells.csv) and for B1
  (doc/spare_cells_b1.csv, 20 of 2,660 spares used, from run 9c's B1 edit).
* `make ci` passes on a clean clone with an empty HOME (commit 0186e04 in
  19 min 54 s, beside the B1 sign-off).

Open:

* Clock trees: run 9c keeps run 8's stock tree, 394.9 ps insertion and
  113.6 ps skew at ss, 90.4 ps skew at tt (signoff/pending, `make
  clock-check`). The designed trunk tree (`CLOCK_TREE=trunk`, the default)
  gave 315.4 ps and 59.7 ps at ss in run 10 at global route, from the
  placement estimate; it has not been routed.
* A clean `make signoff` at the head: run 10 stopped in detailed route
  (memory). It resumes from its global-routed database.
* Tree-stage hold cells: 74% of run 8's 7,010 are on scan SI paths
  (scripts/hold_cells.py), and run 10's tree stage added 6,755; the chains
  are not yet reordered after the tree.
* B1 stepping on run 9c's base: the spare-cell edit connects 20 spares and
  routes 44 nets to no violation with 105,024 held nets unchanged, and no
  cell is added, removed, moved or resized. Its `signoff run` gives SIGNOFF FAIL, 28 checks passed, on the [frozen] M1 item and on the record check, since runs/signoff.csv holds no B1 row yet (one `--record` run is still to be made). Its M1 differs from
  the base: the XOR through M1 finds 50 polygons (0.0097 um2), V1 pads that
  reach past the end of a pin on the used spares and on nets routed again as
  a whole, and the [frozen] M1 item fails on 41 nets (signoff/pending,
  runs/b1-eco.rst). Views are not yet written for B1.
* Release 1.0 is not declared, since B1 is not signed off and a clean
  `make signoff` at the head has not finished.
* Of the review findings, R4, R11 and parts of R5, R8 and D3 have not been
  shown failing without their fix (doc/design_review.rst).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run 9c sign-off |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run 9c sign-off |
| setup at SS | slack at least 0 | +41.8 ps, both modes at every corner (sign-off) | run 9c |
| hold at SS, TT, FF | slack at least 0 | +4.1 ps worst (sign-off passes in both modes) | run 9c |
| hold buffers | as few as the tree allows | 7,010 at the tree, 465 at global route, 46 in the ECO | runs 8 and 9c |
| insertion delay | at most 350 ps | 394.9 ps at ss, 304.9 at tt, 257.4 at ff, both modes (extracted); trunk tree 315.4 ps at ss at global route (estimate) | run 9c, `make clock-check`; run 10 |
| skew | at most 80 ps | 113.6 ps at ss, 90.4 at tt, 78.9 at ff, both modes (extracted); trunk tree 59.7 ps at ss at global route (estimate) | run 9c, `make clock-check`; run 10 |
| outline | 1.6:1, 54% utilization | 305.4 x 190.9 um core (1.600:1), 54.0%, die 59,963 um2 | run 9c, scripts/check_floorplan.py |
| global route | no overflow on M2 to M7 | 0 overflow, 15.8% usage (run 8); 0, 15.66% (run 10) | runs 8 and 10 |
| detailed route | no violation | 0 (run 8), 0 after the ECO route | runs 8 and 9c |
| static IR drop | at most 3% per rail | 2.03% VDD, 2.26% VSS | run 9c sign-off |
| DRC | no class beyond a stock block's | no class beyond a stock block's (deck on 124 of 620 windows) | run 9c sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | run 9c sign-off |
| SLVT share | at most 32% of cells | 1.5% of 106,359 cells | run 9c, scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.50% of 106,359 instances, 17.4 um | run 9c, scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes | run 9c |
| power | (reported) | 94.3 mW | run 9c sign-off |
| cells | about 52,000 (plan estimate) | 98,427 at synthesis, corrected in doc/physical.rst | run 9c sign-off |

B1 (run 9c's B1 edit, `signoff run signoff/lopperblade_b1.toml`):

| target | requirement | measured |
|---|---|---|
| equivalence with the B1 RTL | proved | passes |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 |
| placement, base layers, pins, outline | as the base | 0 changes each |
| layers through M1 | as the base | 41 nets with new V1 vias; XOR: 50 polygons, 0.0097 um2 |
| setup and hold | slack at least 0 | pass (sign-off slack, 42 of 42 items) |
| static IR drop | at most 3% per rail | passes |
| LVS | clean | passes |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (frozen M1, record), 28 passed |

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
