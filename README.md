# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies.

![run 15, routed: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-15.png)

## Status

Run 15 is the latest clean build (runs/route-15.rst). `make signoff THREADS=8
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record` ran on a clean clone of commit 59f6f23,
moved to 16a04cd during detailed route (no file read by the stages before
the prewire changed), and built synthesis to GDS in 2 h 20 min. It is the
first run with the delay lines' slots keeping their names in synthesis, the
spare stubs drawn in the base and B1 routed from them. Neither revision is
signed off by it:

* Base: **SIGNOFF FAIL**, 25 checks passed, failed rtl and goals. The rtl
  check finds no partner for two bits of the packet former's drift word,
  which synthesis ties to 1; the die is 60,131 um2 against the frozen
  60,000, because the floorplan rounded its row count up when the netlist
  grew by 0.09%. Setup +47.2 ps, hold +4.3 ps (ff), IR 2.04% and 2.29%,
  DRC, LVS and routing pass.
* B1: **SIGNOFF FAIL**, 25 passed, failed routing (8 markers), drc (2 of
  M2.S.6) and goals (the same die). Every [frozen] item passes, layer/M1
  included, and the XOR through M1 is clean for the first time.
* The project's clock, scan shift, four-state and floorplan checks and both
  revisions' views with their read-back pass.

Commit 649b536 fixes each miss at its cause: the floorplan rounds its rows
down (707 rows, die 59,963 um2 at the floorplan stage on run 15's netlist),
the two tied drift-word bits are listed under [[retimed]] (`--only rtl` on
run 15's build passes, 7 of 7), and B1 takes each tie pin's stub as the
base drew it. No layout has been built with that commit yet, so the head
needs one more make signoff. The base's last SIGNOFF PASS stands from run 13
at commit 10e0b9c, in a second sign-off run after a configuration change.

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
  control draw (run 15's sign-off, both revisions). The control draw's
  survivor 102 is proved equivalent at the outputs of ``packet_unit`` by
  k-induction under the interface's minimum reset length
  (``scripts/mutant_proof.py``, runs/mutant-102.rst).
* Review findings shown failing without their fix: the ``readout`` case now
  starts a run in a pair whose older frame was skipped and ``malformed`` cuts
  one frame between two good ones at full rate, so the R8 base and D3 buffer
  faults fail the bench. R5's accept part is equivalent, proved by
  ``tests/formal/run.sh`` (in `make ci`). R4 and R11 have their stimuli in
  ``workload`` and ``limits`` (doc/design_review.rst).
* Register names: synthesis keeps one register per slot of the delay lines
  (`memory_share -nowiden`, `memory_collect`, `memory_map`), so the rtl check
  matches them by name.
* Clock trees by design: run 15 gives clk_core 279.4 / 227.6 / 203.0 ps
  insertion and 60.0 / 51.7 / 50.0 ps skew at ss / tt / ff, both modes,
  macro clock pins included (`make clock-check`).
* Static IR drop: 2.04% on VDD and 2.29% on VSS in run 15's sign-off (limit
  3%). Over a macro each M8 strap runs on its own net's M4 pin row
  (runs/route-9c.rst, runs/ir-9.rst for the trace by layer).
* Hold and slew: with the scan chains reordered by clock leaf, run 15 adds
  1,860 hold cells at the tree, 184 at global route and 7 cells in the ECO.
  Sign-off passes hold (+4.3 ps at ff) and slew at every corner in both
  modes.
* ECO on the routed database: only the changed nets are routed, with every
  other wire held (runs/eco-route.rst); in run 15, 12 nets in 131 s.
* Spare stubs and B1 from them: the base draws a V1 and M2 stub on 2,250 of
  2,261 free spare outputs and on the 99 tie pins of the clusters B1 takes;
  B1 routes its 44 nets from the base's V1 places and adds or drops none
  (305,299 in both). Its [frozen] table passes, layer/M1 included, and the XOR
  through M1 is clean (run 15).
* Project checks on run 15's final database: scan shift through 8 chains of
  18,758 flops, four-state, and the floorplan, scan, spare and SLVT check
  (9 of 9) pass.
* Hand-off views, built by make for both revisions and read back by a small
  top level in OpenROAD and OpenSTA (`make views-check`, `make b1-views`),
  pass on run 15 (runs/views-readback.rst).
* Spare-cell maps for the base (doc/spare_cells.csv) and for B1
  (doc/spare_cells_b1.csv, 20 of 2,660 spares used), regenerated from run
  15's databases.
* `make ci` (`.ci/run`) passes on a clean clone with an empty HOME: commit
  7f7c67b in 16 min 13 s and 16a04cd in 16 min 28 s, both at THREADS=4 beside
  other runs.

Open:

* Base sign-off at the head: run 15 failed on rtl and goals; the fixes of
  commit 649b536 were checked on run 15's build and netlist but not in a
  clean run.
* B1 sign-off: run 15 failed on 8 router markers and 2 M2.S.6 markers at its
  former tie pins, whose stubs the route grew along the base's tie route.
  Commit 649b536 takes those stubs as drawn; on a copy of run 15's B1 the
  drc, frozen, equiv and lvs checks then pass and the XOR stays clean, but
  the routing check still finds 5 markers at two pins that are not tie pins
  (the QN pin of ``u_resampler.valid_frame`` and a pin of
  ``latched_lag_y[2]``), whose stubs are still grown along the base net's M2
  (runs/route-15.rst).
* The tie pins of the 130 clusters that B1 does not take keep the base's tie
  routes, since taking up every cluster's tie net did not converge; a later
  stepping using them would add V1 places (doc/b1.rst).
* Release 1.0 is not declared: neither revision gives SIGNOFF PASS at the
  head.
* `duplicates` finds the stub route's wire encoder (flow/stub_route.py) close
  to flow/eco_splice.py's; they were not merged, since the run was under way.

## Targets and results

Figures from run 15 (clean clone of 59f6f23, moved to 16a04cd before the
prewire stage, runs/route-15.rst) unless the row says otherwise.

| target | requirement | measured | source |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload`, run 15 sign-off |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload`, run 15 sign-off |
| setup at SS | slack at least 0 | +47.2 ps (ss, func); every corner and mode passes | run 15 sign-off |
| hold at SS, TT, FF | slack at least 0 | +25.7 / +15.6 / +4.3 ps at ss / tt / ff, both modes | run 15 sign-off |
| hold buffers | as few as the tree allows | 1,860 at the tree, 184 at global route, 7 cells in the ECO | run 15 |
| insertion delay | at most 350 ps | clk_core 279.4 / 227.6 / 203.0 ps at ss / tt / ff, both modes (extracted) | run 15, `make clock-check` |
| skew | at most 80 ps | clk_core 60.0 / 51.7 / 50.0 ps; clk_fabric 9.7 / 9.1 / 9.3 ps | run 15, `make clock-check` |
| outline | 1.6:1, 54% utilization, die at most 60,000 um2 | 305.9 x 191.2 um core (1.600:1), 53.5%, die 60,131 um2 (missed; 59,963 at the floorplan stage of 649b536) | run 15, scripts/check_floorplan.py and sign-off goals |
| detailed route | no violation | 0; 0 after the ECO route and the V1 guard | run 15 |
| static IR drop | at most 3% per rail | 2.04% VDD, 2.29% VSS | run 15 sign-off |
| DRC | no class beyond a stock block's | passes; deck on 128 of 640 windows | run 15 sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | run 15 sign-off |
| SLVT share | at most 32% of cells | 1.3% of 100,727 cells | run 15, scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.64% of 100,727 instances, 18.0 um | run 15, scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,758 flops; `make scan-shift` passes | run 15 |
| power | (reported) | 100.1 mW | run 15 sign-off |
| cells | about 52,000 (plan estimate) | 98,667 at synthesis, corrected in doc/physical.rst | run 15 sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed, failed rtl and goals; lock N/A in the run's clone, `signoff lock` passes in the checkout | run 15 |

B1 (run 15's B1 edit in the same make signoff):

| target | requirement | measured |
|---|---|---|
| equivalence with the B1 RTL | proved | passes |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 (44 nets routed again, 63 counted with the tie nets) |
| placement, base layers, pins, outline | as the base | 0 changes each |
| layers through M1 | as the base | 0 changes; XOR through M1: 19 layers equal |
| setup and hold | slack at least 0 | +47.1 ps, +4.3 ps |
| static IR drop | at most 3% per rail | 2.29% (worst rail) |
| DRC | no class beyond a stock block's | 2 markers of M2.S.6 at former tie pins (fix in 649b536) |
| routing rules | no violation | 8 markers at former tie pins (fix in 649b536) |
| LVS | clean | passes |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed, failed routing, drc, goals |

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
| `eco/` | the B1 stepping: RTL and test patch, its make rules and design file |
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
| `make ci` | the test command: the model's self-test, the accept flag proof (`tests/formal/run.sh`), `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stages into `build/lopperblade/`; `eco` plans slew and hold edits from extracted timing, draws the grid again, and routes only the changed nets; `final` first draws the spare stubs (`flow/stub_flow.sh prewire`) |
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
