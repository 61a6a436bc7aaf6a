# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 4 after the clock trees and global route: cells by threshold voltage (green LVT, blue RVT, red SLVT), macros outlined](runs/grt-4.png)

## Status

The design is not signed off. The RTL, the testbench, the reference model,
the constraints and the flow through clock trees, global route and detailed
route are in place. Timing closes at every corner through global route, but
the clock trees miss their insertion delay and skew targets, the first
detailed route did not converge (11,488 violations after three of its
iterations, runs/route-4.rst), and so no routed database, GDS or full
sign-off verdict exists yet.

RTL freeze: the RTL is frozen as of commit 059b645 (unchanged since then).
From here on an RTL change needs a reason from a report, a review or a failing
test, recorded with the change.

Closed:

* Specification (doc/specification.rst, doc/interface.rst,
  doc/physical.rst) and the design review table (doc/design_review.rst).
* Bit-exact Python reference model and the generated cases in tests/cases/.
* Full RTL at six lag channels (``LAG_CHANNELS`` = 6, the value nearest the
  cell estimate at the first synthesis, see runs/synthesis-size.rst).
* Top-level testbench: 12 runs pass, and lock, design, bench, coverage and
  mutants pass in `signoff run --only lock,design,bench,coverage,mutants`
  (run4_function, at d3a2b5f with the RTL of 059b645): frame_cycles 512,
  latency_cycles 241, coverage above 90% of lines and branches, 29 of 30 and
  19 of 20 mutants caught. Coverage is in CI from now on.
* On the netlist of run 4 after global route, `signoff run --only
  size,structure,crossings,equiv` passes (presign_logic). Detailed routing
  does not change the netlist, but the final database still has to be judged.
* Flow stages with saved databases, run on the full design: synthesis,
  floorplan, grid, placement with spares and scan stitching, clock trees with
  macro clock buffers and three-corner repair, and global route with repair.
  The detailed route, fill and final database, GDS stream and hand-off view
  stages are written; the detailed route has been run without converging,
  and the others only on test inputs (a placed DEF, a routed 30 x 20 um cut).
* `make ci` passes on a clean clone with an empty HOME in 19 min 40 s
  (commit b729ab0).
* Project checks, each shown failing on a bad input: the floorplan and scan
  check (`scripts/check_floorplan.py`), the clock tree check
  (`make clock-check`), the scan shift simulation (`make scan-shift`), and the
  four-state reset check (`make four-state`).
* `make signoff`: every stage to GDS, `signoff run` in both modes at every
  corner, then the project's checks; it fails where one fails. It has not yet
  been run through.

Open:

* Clock trees: insertion delay and skew miss 350 ps and 80 ps at ss (runs 4
  and 5, runs/clock-tree-4.rst and clock-tree-5.rst), listed in
  signoff/pending. Run 4 also has clock pin slew over the sign-off limit.
* Detailed routing: run 4 stopped at 11,488 violations, mostly shorts on M3,
  with M2 and M3 overloaded against M4 to M7. The global route now pushes
  wire upward; run 6's route then had 9 to 12% fewer violations in its first
  iteration, which alone will not make it converge (runs/route-4.rst).
* The final database, GDS, the full sign-off of a routed database, and one
  `make signoff` from a clean checkout.
* Cells are about twice the 52,000 estimate, mostly in the transform and the
  spectrum product (runs/synthesis-size.rst).
* The B1 stepping is not built.
* Of the review findings, R4, R7, R11, D1 and parts of R5, R8 and D3 have not
  been shown failing without their fix (doc/design_review.rst).

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run4_function (d3a2b5f) |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run4_function |
| setup at SS | slack at least 0 | +5.8 ps after global route (estimate) | run 4 (7e2f120) |
| hold at SS, TT, FF | slack at least 0 | +9.9 ps after global route (estimate) | run 4 |
| hold buffers | few | 6,740 at the tree, 357 at global route | run 4 |
| insertion delay | at most 350 ps | 412.3 ps at ss, 318.3 at tt, 271.8 at ff, both modes (placement estimate) | run 6 (run 5's tree), `make clock-check` |
| skew | at most 80 ps | 105.0 ps at ss, 83.6 at tt, 76.0 at ff, both modes (placement estimate) | run 6 |
| clock pin slew at TT | at most 60 ps (sign-off) | 61.0 ps (placement estimate); run 4 141.4 ps | run 6, run 4 |
| outline | 1.6:1, 54% utilization | 305.4 x 190.9 um (1.600:1), 54.0% after global route | run 4, scripts/check_floorplan.py |
| global route | no overflow on M2 to M7 | 0 overflow, 16.7% usage | run 4 |
| SLVT share | at most 32% of cells | 1.7% of 106,170 cells | run 4 after global route |
| spare cells | at least 2%, within 30 um | 2.51% of 106,170 instances, 18.0 um (doc/spare_cells.csv) | run 4 after global route |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes | run 4 after the tree; run 6 final-stage trial netlist (runs/route-4.rst) |
| static IR drop | at most 3% per rail | not run on the routed design | |
| detailed route | no violation | 11,488 router violations after iteration 2, stopped | run 4 (runs/route-4.rst) |
| DRC, LVS | clean | not run | |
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
