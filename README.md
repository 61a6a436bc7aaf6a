# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 13, routed: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-13.png)

## Status

Run 13 is the head's build (runs/route-13.rst). `make signoff THREADS=8
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record` ran on a clean clone of commit eba8fee,
the first with the scan chains reordered by clock leaf in the tree stage, and
built every stage from synthesis to GDS in 2 h 13 min. Its base sign-off run
failed on the rtl check alone: signoff 1.6d found no name partner for 1,026
slot bits of the twelve delay lines, which synthesis packs into wider
registers. With those slot arrays listed under [[retimed]] (commit 10e0b9c,
sign-off configurations only), `make signoff-base` on the same build gives
**SIGNOFF PASS** with 27 checks passed. Setup +41.6 ps, hold +4.4 ps (ff),
IR drop 2.04% and 2.29%. The lock check is N/A in the clone, which has no
locked files beside it; `signoff lock` in the checkout passes. The project's
clock, scan shift, four-state and floorplan checks and the views' read-back
pass in the make signoff. B1 on this base gives SIGNOFF OPEN (27 passed), its
[frozen] M1 item the one open check, and its XOR through M1 fails.

So the base is signed off on a layout built from a clean checkout, but with
a second sign-off run after a configuration change, not by one make signoff
at the head. Commits after 10e0b9c change only records and documents.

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
  the backpressure run (runs/mutants.rst). The control draw's survivor 102
  (``readout_sequencer``, ``~cut`` stuck at 1 in ``count_due``) is proved
  equivalent at the outputs of ``packet_unit`` by k-induction under the
  interface's minimum reset length (``scripts/mutant_proof.py``,
  runs/mutant-102.rst). Only a fabric reset pulse that spans no core clock
  edge shows it.
* Clock trees by design: the trunk tree (`CLOCK_TREE=trunk`) routed and
  extracted in run 13 gives clk_core 285.2 / 235.3 / 211.4 ps insertion and
  63.0 / 57.4 / 56.2 ps skew at ss / tt / ff, both modes, macro clock pins
  included (`make clock-check`, runs/route-13.rst).
* Static IR drop: 2.04% on VDD and 2.29% on VSS in run 13's sign-off (limit
  3%). Over a macro each M8 strap runs on its own net's M4 pin row
  (runs/route-9c.rst, runs/ir-9.rst for the trace by layer).
* Hold and slew: with the scan chains reordered by clock leaf before the
  tree stage's hold repair, run 13 adds 1,897 hold cells at the tree, 123 at
  global route and 9 in the ECO stage with one slew buffer (run 10: 6,755 and
  560 before the reorder). Sign-off passes hold (+4.4 ps at ff) and slew at
  every corner in both modes. The hold margins (10 ps at the tree and global
  route, 4 ps in the ECO) are kept after measuring the difference between
  the global route estimate and extraction on every endpoint
  (runs/route-11.rst).
* ECO on the routed database: only the changed nets are routed, with every
  other wire held; in run 13, 19 nets in 228 s at 8 threads, 99,615 held
  nets unchanged (runs/eco-route.rst, runs/route-13.rst).
* DRC at the cells' own V1: the ECO route's V1 guard reads the V1 that the
  cells draw from the kit's layouts and routes again each net whose router
  V1 stands closer than 23 nm corner to corner (18 nm on facing edges) to
  one. In run 13 it moved two clock tap vias, and the deck found no V1.S.2
  marker (runs/route-13.rst).
* Net names: the ECO stages rename the nets that carry their driver's
  instance name before they extract, and extraction fails on any STA warning
  while it reads the SPEF (seen failing on run 11's routed database with
  1,001 ``STA-1652`` warnings). Run 13's ECO plan read every net's parasitics.
* Project checks on run 13's final database: scan shift through 8 chains of
  18,758 flops with the tree stage's chain table, four-state, and the
  floorplan, scan, spare and SLVT check (9 of 9) pass.
* Hand-off views, built by make for both revisions and read back by a small
  top level in OpenROAD and OpenSTA (`make views-check`, `make b1-views`),
  pass on run 13's base and B1, both in run 13's make signoff
  (runs/views-readback.rst).
* Spare-cell maps for the base (doc/spare_cells.csv) and for B1
  (doc/spare_cells_b1.csv, 20 of 2,660 spares used), regenerated from run
  13's databases. Only the spare flops' chain positions changed.
* `make ci` (`.ci/run`) passes on a clean clone with an empty HOME: commit
  6612786 in 13 min 7 s, b0640ab in 16 min 17 s beside run 13's B1
  sign-off, eba8fee in 12 min 57 s beside run 13's synthesis and placement.

Open:

* The rtl check of signoff 1.6d passes only with the delay lines' slot
  registers under [[retimed]], which rests what they feed on random runs
  where a proof stood before. Synthesis should keep one register name per
  slot, so that the list can go. That needs a new netlist and layout.
* B1 stepping on run 13's base: the spare-cell edit connects 20 spares and
  routes 44 nets to no violation with 99,609 held nets unchanged, and no
  cell is added, removed, moved or resized. Its `signoff run` gives
  SIGNOFF OPEN with 27 checks passed: the [frozen] M1 item is open (43
  nets). Every ASAP7 pin is on M1 and the base draws no V1 via on a spare's
  output, so a change to the base is needed; three probes that held B1's
  route to the base's V1 places failed in the router's pin access
  (signoff/pending, runs/b1-eco.rst). The XOR through M1 finds 56 polygons
  (0.0107 um2) on M1 alone; the front end and V0 are equal. A fourth probe,
  on a copy of run 13's base with a V1 and M2 stub drawn on every spare
  output and on the used clusters' tie pins (eco/stub_probe, not part of
  make), routed B1 from the stubs with no V1 added or dropped: every
  [frozen] item and the XOR through M1 pass there. The base flow does not
  draw the stubs yet, because routing the tie nets of all 133 clusters
  again did not converge in the probe; drawing them before detailed route
  is the next step.
* Release 1.0 is not declared: B1 does not give SIGNOFF PASS, and its XOR
  through M1 is not clean.
* Of the review findings, R4, R11 and parts of R5, R8 and D3 have not been
  shown failing without their fix (doc/design_review.rst).

## Targets and results

Figures from run 13 (layout from a clean clone of commit eba8fee, sign-off
configuration of commit 10e0b9c, runs/route-13.rst) unless the row says
otherwise. Sign-off figures are those of the base's second sign-off run.

| target | requirement | measured | source |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run 13 sign-off |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run 13 sign-off |
| setup at SS | slack at least 0 | +41.6 ps (ss, func); every corner and mode passes | run 13 sign-off |
| hold at SS, TT, FF | slack at least 0 | +10.7 / +12.2 / +4.4 ps at ss / tt / ff, both modes | run 13 sign-off |
| hold buffers | as few as the tree allows | 1,897 at the tree, 123 at global route, 9 in the ECO (run 10, chains as stitched: 6,755 and 560) | runs 10 and 13 |
| insertion delay | at most 350 ps | clk_core 285.2 / 235.3 / 211.4 ps at ss / tt / ff, both modes (extracted) | run 13, `make clock-check` |
| skew | at most 80 ps | clk_core 63.0 / 57.4 / 56.2 ps; clk_fabric 12.5 / 12.4 / 12.8 ps | run 13, `make clock-check` |
| outline | 1.6:1, 54% utilization | 305.4 x 190.9 um core (1.600:1), 53.6%, die 59,963 um2 | run 13, scripts/check_floorplan.py |
| global route | no overflow on M2 to M7 | 0 overflow, 16.16% usage | run 13 |
| detailed route | no violation | 0; 0 after the ECO route and the V1 guard | run 13 |
| static IR drop | at most 3% per rail | 2.04% VDD, 2.29% VSS | run 13 sign-off |
| DRC | no class beyond a stock block's | passes; deck on 124 of 620 windows | run 13 sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | run 13 sign-off |
| SLVT share | at most 32% of cells | 1.3% of 100,464 cells | run 13, scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.65% of 100,464 instances, 18.3 um | run 13, scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes | run 13 |
| power | (reported) | 100.1 mW | run 13 sign-off |
| cells | about 52,000 (plan estimate) | 98,427 at synthesis, corrected in doc/physical.rst | run 13 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; lock N/A in the run's clone, `signoff lock` passes in the checkout | run 13, second run |

B1 (run 13's B1 edit in the same make signoff; `signoff run signoff/lopperblade_b1.toml`, the same in its second run at commit 10e0b9c):

| target | requirement | measured |
|---|---|---|
| equivalence with the B1 RTL | proved | passes |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 (44 nets routed again) |
| placement, base layers, pins, outline | as the base | 0 changes each |
| layers through M1 | as the base | 43 nets own V1 via places that differ (open); XOR: 56 polygons on M1, 0.0107 um2 |
| setup and hold | slack at least 0 | +40.5 ps, +4.4 ps |
| static IR drop | at most 3% per rail | 2.29% (worst rail) |
| DRC | no class beyond a stock block's | passes |
| LVS | clean | passes |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, open: frozen; 27 passed |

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
| `eco/` | the B1 stepping: RTL and test patch, its make rules and design file, and the stub route probe (`eco/stub_probe`, not part of make) |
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
