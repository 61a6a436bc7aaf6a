# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 8, routed: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-8.png)

## Status

The design is not signed off. Run 8 (a clean checkout of commit 1fc561a
through `make signoff`) is the first full pass: it routed to no violation,
wrote the final database and GDS, and was judged by `signoff run` in both
modes at every corner (runs/route-8.rst). Function, logic, equivalence,
crossings, gate-level simulation, LVS, placement, power, grid, setup and the
constraint checks pass. It fails on hold (5 endpoints, by up to 6.6 ps),
slew at ff (9 pins, 6.6 ps over), two DRC rules on the macro grid's via
stacks, and static IR drop (8.4% and 10.3% against 3%), each listed in
signoff/pending with its figure and cause. The clock trees miss their
insertion and skew targets at ss.

The repository at its head has moved on from run 8 in the flow only: the
flow's extraction is read back into timing for each corner (flow/extract.tcl;
before it, the final stage's report ran without parasitics), a hold ECO stage
on the routed database (`make eco`, flow/eco_hold.tcl) whose detailed route
does not yet work and which is kept out of the chain, and the optional
gate-copy tree (`CLOCK_GATE_COPY_SINKS`, off by default). With these defaults
`make signoff` at the head builds the same stages as run 8; it has not been
run from a clean checkout at the head.

RTL freeze: the RTL is frozen as of commit 059b645 (unchanged since then).
From here on an RTL change needs a reason from a report, a review or a failing
test, recorded with the change.

Closed:

* Specification (doc/specification.rst, doc/interface.rst,
  doc/physical.rst) and the design review table (doc/design_review.rst).
* Bit-exact Python reference model and the generated cases in tests/cases/.
* Full RTL at six lag channels (``LAG_CHANNELS`` = 6, the value nearest the
  cell estimate at the first synthesis, see runs/synthesis-size.rst).
* Top-level testbench, coverage and mutants: in run 8's sign-off, bench (16
  of 16), coverage (at least 90% of lines and branches) and mutants pass.
  Coverage is in CI.
* On run 8's final netlist and layout, sign-off's size, structure, design,
  equiv, crossings, gatesim (24 of 24), lvs, placement, power, grid,
  parasitics, corners, exceptions, constrained, clocks, sdc, macros and rtl
  checks pass, and setup passes in both modes at every corner.
* Detailed route: run 8 converged to no violation in 3 h 30 min (27,128,
  3,154, 1,753, 43, 6, 3, 3, 0 after iterations 0 to 7).
* `make signoff` from a clean checkout (run 8, commit 1fc561a) reached GDS
  and gave a sign-off verdict in both modes (SIGNOFF FAIL, misses listed in
  signoff/pending), then ran the project's checks on the final database:
  scan shift through all 8 chains, four-state and the floorplan, scan, spare
  and SLVT check pass; the clock tree check fails on insertion and skew. It
  ended with exit status 2, as it must while a check fails.
* Hand-off views: `make views` on run 8's final database (commit 59eb078,
  10 min) wrote the LEF abstract, the netlist, SPEF and Liberty for ss, tt
  and ff (each Liberty in its own session) and the mode SDCs. They have not
  been read back by a top level.
* `make ci` passes on a clean clone with an empty HOME (commits 1fc561a and
  5620264, 22 min each beside other runs).
* Project checks, each shown failing on a bad input: the floorplan and scan
  check (`scripts/check_floorplan.py`), the clock tree check
  (`make clock-check`), the scan shift simulation (`make scan-shift`), and the
  four-state reset check (`make four-state`).

Open:

* Sign-off misses of run 8 (signoff/pending): hold, ff slew, DRC rules
  M5.W.3 and M7.W.2 on the macro grid's stacks, and IR drop.
* Clock trees: on run 8's final database insertion delay misses 350 ps at ss
  (393.8 ps) and skew misses 80 ps at ss and tt (113.0, 89.9 ps). Gate copies with leaf balancing met both at tt
  and ff and missed by 0.5 ps of insertion at ss on run 6's placement
  (runs/clock-tree-trials.rst); they have not yet been routed.
* Cells are about twice the 52,000 estimate, mostly in the transform and the
  spectrum product (runs/synthesis-size.rst).
* The B1 stepping is not built.
* Of the review findings, R4, R11 and parts of R5, R8 and D3 have not been
  shown failing without their fix (doc/design_review.rst). R7 and D1 are left
  to the gate-level runs, which pass on run 8 with the fixes in.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run 8 sign-off |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run 8 sign-off |
| setup at SS | slack at least 0 | passes in both modes at every corner (sign-off) | run 8 (1fc561a) |
| hold at SS, TT, FF | slack at least 0 | -0.2 ps at ss (1 endpoint), -6.6 ps at ff (4 endpoints), both modes | run 8 sign-off |
| hold buffers | few | 7,010 at the tree, 465 at global route | run 8 |
| insertion delay | at most 350 ps | 393.8 ps at ss, 304.1 at tt, 256.7 at ff, both modes (extracted) | run 8 final database, `make clock-check` |
| skew | at most 80 ps | 113.0 ps at ss, 89.9 at tt, 78.5 at ff, both modes (extracted) | run 8 final database, `make clock-check` |
| clock pin slew at TT | at most 60 ps (sign-off) | 56.5 ps (extracted) | run 8 final database, `make clock-check` |
| outline | 1.6:1, 54% utilization | 305.4 x 190.9 um (1.600:1), 54.0% | run 8 final database, scripts/check_floorplan.py |
| global route | no overflow on M2 to M7 | 0 overflow, 15.8% usage | run 8 |
| detailed route | no violation | 0 after 8 iterations | run 8 |
| static IR drop | at most 3% per rail | 8.45% VDD, 10.29% VSS | run 8 sign-off |
| DRC | no class beyond a stock block's | M5.W.3 (12) and M7.W.2 (150) | run 8 sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | run 8 sign-off |
| SLVT share | at most 32% of cells | 1.5% of 106,312 cells | run 8 final database, scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.50% of 106,312 instances, 17.4 um | run 8 final database, scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes on the final netlist | run 8 |
| cells (estimate) | about 52,000 | 100,990 at synthesis | first synthesis (66ebcaf) |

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
| `make synth floorplan pdn place cts grt route final gds` | the flow stages into `build/lopperblade/` |
| `make signoff` | every stage to GDS, `signoff run` in both modes, and the project's checks |
| `make clock-check scan-shift four-state` | the project's clock tree, scan shift and four-state checks |
| `make views` | the hand-off views: abstract LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC |
| `make congestion` | the global route estimate of the placed database |
| `make picture` | the layout picture of the placed database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
