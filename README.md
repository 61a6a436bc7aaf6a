# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 9, routed: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-9.png)

## Status

The design is not signed off. Run 9 is run 8's routed database (a clean
checkout of commit 1fc561a through detailed route) taken through the stages
that follow it at the head: the ECO plan from extracted timing, the ECO edit
with the power grid drawn again under the new grid rules, the held-wire route
of the changed nets, the final stage, the GDS, `signoff run` and the project's
checks (runs/route-9.rst; figures below are from the sign-off run on commit
d2121fe). A clean `make signoff` at the head, which would route the
block on the new grid and with the designed clock tree, has not been run: the
full route takes 3.5 hours.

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
* Run 9's sign-off (SIGNOFF FAIL, 26 passed; failed: ir, and rtl, whose
  abc process a kill of ours ended; run alone again it passes, 7 of 7, so ir is the only failing check): size, structure, design,
  bench, placement, coverage, equiv, crossings, mutants, gatesim, lvs, grid,
  power, parasitics, electrical, slack (setup and hold in both modes at every
  corner), corners, macros, drc, exceptions, constrained, clocks, sdc,
  routing and goals pass.
* DRC: the macro grid's stacks meet M5.W.3 and M7.W.2, and run 9's deck
  finds no class beyond a stock block's (on the 124 windows it samples).
* Hold and slew: 46 hold cells and one slew buffer from the ECO stage, and
  sign-off passes hold at every corner in both modes (worst +4.1 ps at ff in
  the flow's extracted timing).
* ECO on the routed database: only the changed nets are routed, with every
  other wire held; in run 9, 92 nets routed to no violation in 8 minutes and
  104,957 held nets unchanged (runs/eco-route.rst, runs/route-9.rst).
* Project checks on run 9's final database: scan shift through 8 chains of
  18,758 flops, four-state, and the floorplan, scan, spare and SLVT check (9
  of 9) pass.
* `make ci` passes on a clean clone with an empty HOME (commits 582f4f3 in
  15 min 21 s and e58741c in 20 min 31 s, each beside other runs).

Open:

* Static IR drop: 3.24% on VDD and 5.04% on VSS in run 9 (limit 3%), from
  8.45% and 10.29% in run 8. Run 9a's grid gave 1.83% and 2.22% but shorted
  the rails at one channel strap and left M8 and V8 markers, and the fix
  (leaving out every macro stack near an M8 strap) took too many macro
  stacks (signoff/pending, runs/ir-9.rst, runs/route-9.rst).
* Clock trees: run 9 keeps run 8's stock tree, 394.8 ps insertion and
  113.6 ps skew at ss, 90.4 ps skew at tt (signoff/pending). The designed
  trunk tree (`CLOCK_TREE=trunk`, now the default) met both limits at every
  corner at the tree stage and with global-route parasitics on run 8's
  placement (327.4 ps and 61.6 ps at ss), as estimates; it has not been
  routed (runs/clock-tree-trials.rst).
* A clean `make signoff` at the head: not run.
* Tree-stage hold cells: 74% of run 8's 7,010 are on scan SI paths
  (scripts/hold_cells.py); the chains are not yet reordered after the tree.
* B1 stepping: the patched RTL, bench (16 of 16), cases and synthesis pass,
  and the spare-cell edit routes 44 nets with held wires and passes
  equivalence (runs/b1-eco.rst), but its M1 differs from the base (new V1
  pads on spare pins and rerouted nets), it was built on run 9a's database
  with the grid short, and B1 is not signed off or built by `make signoff`.
* Hand-off views: read back on run 8's views (runs/views-readback.rst); the
  shift-mode SDC written alone leaves endpoints unconstrained.
* Of the review findings, R4, R11 and parts of R5, R8 and D3 have not been
  shown failing without their fix (doc/design_review.rst).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run 9 sign-off |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run 9 sign-off |
| setup at SS | slack at least 0 | +41.8 ps, both modes at every corner (sign-off) | run 9 |
| hold at SS, TT, FF | slack at least 0 | +4.1 ps worst (sign-off passes in both modes) | run 9 |
| hold buffers | as few as the tree allows | 7,010 at the tree, 465 at global route, 46 in the ECO | runs 8 and 9 |
| insertion delay | at most 350 ps | 394.8 ps at ss, 304.9 at tt, 257.4 at ff, both modes (extracted) | run 9, `make clock-check` |
| skew | at most 80 ps | 113.6 ps at ss, 90.4 at tt, 78.9 at ff, both modes (extracted) | run 9, `make clock-check` |
| outline | 1.6:1, 54% utilization | 305.4 x 190.9 um core (1.600:1), 54.0%, die 59,963 um2 | run 9, scripts/check_floorplan.py |
| global route | no overflow on M2 to M7 | 0 overflow, 15.8% usage | run 8 |
| detailed route | no violation | 0 (run 8), 0 after the ECO route | runs 8 and 9 |
| static IR drop | at most 3% per rail | 3.24% VDD, 5.04% VSS (run 9a: 1.83%, 2.22%) | run 9 sign-off |
| DRC | no class beyond a stock block's | no class beyond a stock block's (deck on 124 of 620 windows); run 9a had five | run 9 sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | run 9 sign-off |
| SLVT share | at most 32% of cells | 1.5% of 106,359 cells | run 9, scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.50% of 106,359 instances, 17.4 um | run 9, scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes | run 9 |
| power | (reported) | 94.3 mW | run 9 sign-off |
| cells | about 52,000 (plan estimate) | 98,427 at synthesis, corrected in doc/physical.rst | run 9 sign-off |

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
| `make signoff` | every stage to GDS, `signoff run` in both modes, and the project's checks; then the B1 edit on that database, its `signoff run`, its four-state check and the XOR through M1 against the base; fails at the end if any part failed |
| `make clock-check scan-shift four-state` | the project's clock tree, scan shift and four-state checks |
| `make views` | the hand-off views: abstract LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by mode written resolved |
| `make views-check` | reads the views back as a top level would (tests/top/) |
| `make b1-function b1-synth b1-layout b1-xor` | the B1 stepping: patched copy, bench, synthesis, spare-cell edit, XOR through M1 (eco/b1.mk) |
| `scripts/ir_trace.py`, `scripts/hold_cells.py` | the IR drop by layer along the worst pin's feed path, and the hold cells by the endpoint they serve |
| `make congestion` | the global route estimate of the placed database |
| `make picture` | the layout picture of the placed database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
