# Lopperblade-XPC

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at two million
frames per second, measures each frame's drift against a reference by
correlating its row and column projections in a 64-point transform, shifts the
frame back by bilinear resampling, and accumulates multi-tau intensity
correlations for every pixel. It is one flat ASAP7 block at 1.024 GHz with 12
SRAM macros at the chosen six lag channels. The ASIC places four copies. An
eight-channel derivative, `lopperblade-l8`, restores the planned lag range
with the 14 macros of the requirements (below).

![run 20, routed base: signal wires by layer (M2 blue with the rails, M3 green, M4 red, M5 orange, M6 violet), macros outlined](runs/route-20.png)

## Status

Run 20 (runs/route-20.rst) is the layout of the current RTL and flow for the
base and B1, with the scan chains' end flops. It was built at commit c1ee1db
from an empty build folder: `make final gds THREADS=8`, then `make signoff
THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`, then `make signoff THREADS=8
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release` at commit 9662e08 on the same base
databases (B1's edit made again from them). Every figure below is run 20's unless the row says otherwise.

Release 2.0 is run 20: the base `lopperblade` and the metal-only stepping B1
`lopperblade-b1`, both signed off with the release bars.

* The four-state check (`make four-state`: the final netlist with the kit's
  cell models in Icarus) passes on run 20's base final netlist: `res_valid`,
  `res_last` and every `scan_out` bit are known after reset, with 0 faults
  in the status and ID replies. It passes on B1's final netlist too (`make
  b1-four-state`), and the check's rows are out of signoff/pending.
* Sign-off with the release bars (`make signoff SIGNOFF_ARGS=--release` at
  commit 9662e08, runs/route-20.rst, Release sign-off): `SIGNOFF BRANCHES
  PASSED: signoff-base signoff-checks signoff-b1`. Base: `SIGNOFF PASS
  lopperblade: 29 passed`; B1: `SIGNOFF PASS lopperblade-b1: 30 passed`,
  lock and record (17 of 17 figures within their bar of runs/signoff.csv)
  among them, nothing open for either. B1's XOR through M1 against the base passes (19
  layers equal) and both revisions' views read back.
* Release 1.0 (commit 0f550a3, run 17) and run 18's layouts are
  superseded: release 1.0's RTL has the faults P1 to P4, two of which lose
  data, and run 18's chains end six `scan_out` bits on data registers
  without reset, so its four-state check fails. Their databases and views
  are not to be used.
* The eight-channel derivative `lopperblade-l8` carries the same fixes. Run
  L8-3 lays it out to GDS with the chain end flops: `SIGNOFF FAIL`, 26
  passed, on one clock pin's slew (pending) and an obsolete pending row;
  its four-state check passes on the final netlist (section Eight-channel
  derivative).

## Release notes

Release 2.0 (run 20; databases built at commit c1ee1db, release bars passed
at commit 9662e08) delivers, for the base `lopperblade` and the metal-only
stepping B1 (`lopperblade-b1`):

* Function: the drift-compensated speckle correlator of doc/specification.rst
  at six lag channels (12 SRAM macros), 1.024 GHz core and 800 MHz fabric
  clocks, two modes (func, shift) with eight scan chains.
* B1 adds the two changes of the specification's metal-only respin (a frame
  whose integer shift reaches 4 in magnitude on either axis is neither
  accumulated nor counted; a sticky status flag, read in the status packet
  and cleared by reset) by rewiring 20 spare cells on M2 and above: the
  placement, the layers through M1 and the V1 places equal the base's
  (eco/b1.patch, flow/eco_b1.tcl, doc/b1.rst).
* Hand-off views for both revisions from `make views` and `make b1-views`:
  GDS, abstract LEF, Liberty at ss, tt and ff, netlist, SPEF and a resolved
  SDC for each mode, read back by a small top level (`make views-check`;
  passed on run 20 for both). doc/integration.rst gives what chip
  integration needs: port budgets, the clock insertion the spine must match,
  resets, scan, the power feed and the IR share, and what was not checked.
* Spare-cell maps: doc/spare_cells.csv and doc/spare_cells_b1.csv (run 20).
* Known limits: the macros have typical-only timing views, so figures on
  their paths are estimates; the kit has no LVS device deck and no antenna
  rules; the DRC deck runs on a sample of the die's windows; the Liberty
  models carry no derates. The open items below stay open.

Every ECO and metal-change script of the flow (the routed-database ECO and
its route, the spare stubs, B1's edit and route in flow/ and eco/) is used
by run 20; none was set aside.

RTL freeze: the RTL was frozen at commit 059b645. It changed after that only
for findings P1 to P5 (commits 977bb66, c8c39f0, e75dc23 and ba303a1), each
with a bench run or check that fails on the frozen RTL and passes on the
fixed one (doc/design_review.rst), and at dddba00, where ``pointer_clear``
moved to rtl/pointer_clear.sv with no change of logic.

Sign-off figures are recorded in runs/signoff.csv by a `signoff run
--record` of their own (the command refuses `--record` with `--release`);
`make signoff SIGNOFF_ARGS=--release` then compares with them.

Closed:

* Specification (doc/specification.rst, doc/interface.rst,
  doc/physical.rst, doc/integration.rst) and the design review table
  (doc/design_review.rst).
* Bit-exact Python reference model and the generated cases in tests/cases/.
* Full RTL at six lag channels (``LAG_CHANNELS`` = 6). The cell count is
  corrected to the synthesized size, about twice the plan's estimate, with
  its causes in runs/synthesis-size.rst and the outline derived from it in
  doc/physical.rst.
* Testbench, coverage and mutants: bench 16 of 16 with the runs of P1 to P4
  (tb/README.rst), coverage 100% of lines and branches, mutants 30 of 30 in
  the first draw and 19 of 20 in the control draw (run 20's sign-off). The
  control draw's survivor 104 is proved equivalent at the outputs of
  ``packet_unit`` by k-induction under the interface's minimum reset
  length, at six and at eight channels (``scripts/mutant_proof.py``,
  runs/mutant-102.rst).
* Review findings shown failing without their fix: the ``readout`` case now
  starts a run in a pair whose older frame was skipped and ``malformed`` cuts
  one frame between two good ones at full rate, so the R8 base and D3 buffer
  faults fail the bench. R5's accept part is equivalent, proved by
  ``tests/formal/run.sh`` (in `make ci`). R4 and R11 have their stimuli in
  ``workload`` and ``limits`` (doc/design_review.rst).
* Register names: synthesis keeps one register per slot of the delay lines
  (`memory_share -nowiden`, `memory_collect`, `memory_map`), so the rtl check
  matches them by name.
* Layout of the current RTL (run 20): detailed route, the ECO route, the
  spare stubs and B1's edit with 0 router violations; the four-state check
  passes on both final netlists, and the clock, scan shift and floorplan
  checks on the base's final database. B1's XOR through M1 passes.
* `make ci` (`.ci/run`) passes on a clean clone with an empty HOME: commit
  a595aea in 14 min 14 s, 0f550a3 in 18 min 14 s, b06da04 in 18 min 37 s,
  c3ca986 in 16 min 6 s, fbada9c in 16 min 55 s, ebe9899 in 32 min 6 s and
  357d3d2 in about 26 min, 2ad1b33 in 20 min 43 s, a89e8f8 in 16 min
  47 s, c1ee1db in 27 min 55 s, 9662e08 in 35 min 30 s and c9ee35d in
  28 min 53 s, all at THREADS=4 (ebe9899, 357d3d2, 2ad1b33, c1ee1db and
  9662e08 beside layout or sign-off runs, the others beside other runs or
  alone).

Open:

* The derivative's run L8-3 predates two flow changes that run 20 has: the
  scan stitch places each end flop beside its chain's last flop (commit
  4f25029), and the routed-database ECO stands each slew buffer beside its
  net's driver (commit c1ee1db). Run L8-3's figures come from commit
  5297ec9; the derivative is not laid out again with the head's flow.
* B1's rtl check found no partner for 57 registers of the patched RTL
  (registers that the base's synthesis merged or recoded) in run 18's record
  run and failed; they are listed under ``[[retimed]]`` in
  signoff/lopperblade_b1.toml. With them listed, run 20's release run rests
  51 of B1's 57,288 compare points on random cycles (the base's: 48 of
  57,285). The base's rtl check pairs the same registers against the base's
  RTL; why B1's does not was not found (runs/route-18.rst).
* The tie pins of the 130 clusters that B1 does not take keep the base's tie
  routes, since taking up every cluster's tie net did not converge; a later
  stepping using them would add V1 places (doc/b1.rst).
* Weakness: the readout tail's word count (P2) is the worst path at
  placement (+9.9 ps, ideal clocks) and on run 20's final database (+37.8
  ps at ss, final stage's extracted timing, ahead of a multiplier stage of
  the registration's complex product at +47.6 ps).
* Weakness: a status formed while a readout's last words wait at the port
  shows readout_busy 0, and a cut of that tail is reported in the next
  status (stated in the interface note).
* Detailed route took 117 min in run 20 and 148 in run 18, against run
  17's 75 (27,054 and 27,346 violations after the first iteration against
  15,210) at 54.8% fill; the causes (more cell area, other machines) were
  not separated.
* Found reading the release's documents: the top-level read-back's
  constraints (tests/top/lopperblade_top.sdc) give ``scan_in[7]`` 440 ps,
  where the func mode's constraints give it 560 ps against clk_fabric, so
  the read-back times that port more loosely than sign-off; and the physical
  design note's views section says that sign-off adds the shift mode's port
  budgets from its configuration, which runs/views-readback.rst does not
  bear out. Neither was changed.

## Targets and results

Figures from run 20 (runs/route-20.rst), from the make or stage named in the
row; sign-off figures from run 20's `signoff run --release` (runs/route-20.rst,
Release sign-off), which lie within their bar of runs/signoff.csv.

| target | requirement | measured | source |
|---|---|---|---|
| sustained frame period | at most 512 core cycles | 512 | bench `workload` (`make ci` at c1ee1db) |
| last pixel to first accumulator write | at most 400 cycles | 241 | bench `workload` (`make ci` at c1ee1db) |
| setup at SS | slack at least 0 | +37.8 ps clk_core, +72.5 ps clk_fabric (ss); +198.5 / +234.5 ps at tt / ff | final stage's extracted timing; sign-off +37.8 ps (passes) |
| hold at SS, TT, FF | slack at least 0 | +23.9 / +11.9 / +4.1 ps at ss / tt / ff | final stage's extracted timing; sign-off worst +4.1 ps (passes) |
| hold buffers | as few as the tree allows | 1,695 at the tree, 104 at global route, 7 in the ECO (and 5 slew buffers) | run 20 logs |
| insertion delay | at most 350 ps | clk_core 286.9 / 237.1 / 213.3 ps at ss / tt / ff, both modes (extracted) | `make clock-check` |
| skew | at most 80 ps | clk_core 68.6 / 63.7 / 63.3 ps; clk_fabric 10.4 / 10.2 / 10.6 ps | `make clock-check` |
| outline | 1.6:1, 54% utilization, die at most 60,000 um2 | 305.4 x 190.9 um core (1.600:1), 54.1%, die 59,963 um2 | scripts/check_floorplan.py, outline report |
| detailed route | no violation | 0; 0 after the ECO route, the V1 guard and the prewire | flow logs |
| static IR drop | at most 3% per rail | 2.02% (14.1 mV) on VDD, 2.26% (15.8 mV) on VSS | sign-off |
| DRC | no class beyond a stock block's | passes; deck on 124 of 620 windows | sign-off |
| LVS | clean | passes (metal traced to cell pins; the kit has no device deck) | sign-off |
| SLVT share | at most 32% of cells | 1.3% of 103,308 cells | scripts/check_floorplan.py |
| spare cells | at least 2%, within 30 um | 2.57% of 103,308 instances, 18.2 um | scripts/check_floorplan.py |
| scan | eight chains, no mixed clocks, shift passes | 8 chains, 18,753 flops with the end flops; `make scan-shift` passes | make signoff |
| four-state after reset | no control output unknown | passes on the final netlist: res_valid, res_last and all eight scan_out bits known, status and ID replies exact | `make four-state` |
| power | (reported) | 100.2 mW | sign-off |
| cells | about 52,000 (plan estimate) | 101,687 at synthesis, corrected in doc/physical.rst | Yosys `stat` of the top, sign-off |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 passed (lock and record included) | make signoff at 9662e08 |

B1 (run 20's B1 edit on run 20's base final database):

| target | requirement | measured |
|---|---|---|
| equivalence with the B1 RTL | proved | equiv 6 of 6; rtl 7 of 7 (51 of 57,288 compare points on random cycles) |
| cells added, removed, moved, resized | none | 0, 0, 0, 0 (20 spare cells connected, 44 nets routed again) |
| V1 places | as the base | 313,243 in both, 0 added, 0 dropped |
| routing | clean | 0 router violations in the stub route; eco compare 0 held nets differ |
| four-state after reset | no control output unknown | passes on the final netlist (`make b1-four-state`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 passed (lock, record and frozen included) |

## Eight-channel derivative

`lopperblade-l8` is the block at `LAG_CHANNELS` = 8 (raw lags 1 to 4,
binned lags 6, 8, 10 and 12) with 14 macros; every target is the base's.
derivative/l8.mk applies derivative/l8.patch (the top's default set to 8)
to a copy of the RTL, synthesizes it at 8 from derivative/lopperblade_l8.json,
and runs the base's flow scripts unchanged into `build/lopperblade_l8/`,
with its own macro count (14), detailed route thread count and B1 netlist
(`build/lopperblade_l8_b1/`, for the prewire). Its sign-off configuration is
signoff/lopperblade_l8.toml with the locked signoff/lopperblade_l8.limits.toml;
the outline goal joins the limits once the outline is frozen.

Status: run L8-3 (runs/l8-3.rst) lays out the current RTL (fixes of P1 to P5)
at eight channels with the scan chains' end flops, from an empty build folder
in one clone: synthesis to the grid at commit 79914af, the rest at 5297ec9
(the stitch is the only flow change between them), with `make l8-grt`,
`make l8-route` and `make l8-gds` at `THREADS=8` and the route at its pinned
10 threads. The sign-off run and the project checks were then started by
hand on the final database, as `make l8-signoff` runs them. Every figure
below is run L8-3's.

| target | requirement | measured (run L8-3) |
|---|---|---|
| macros, cells | 14 macros | 14; 111,888 cells at synthesis, 113,773 instances on the final database |
| outline | 1.6:1, 54% utilization | die 330.048 x 206.280 um (68,082 um2), 1.600:1, 54.1% |
| detailed route | no violation | 0 (28,115 after the first iteration, 0 after the seventh, 55 min at 10 threads); ECO route and prewire 0 |
| router memory | at least 4 GB free on the 48 GB machine | peak 42.43 GB resident, at least 5.00 GB available |
| setup | slack at least 0 | +40.9 / +272.6 / +293.1 ps at ss / tt / ff (final stage's extracted timing) |
| hold at SS, TT, FF | slack at least 0 | +13.2 / +13.3 / +4.5 ps (final stage's extracted timing) |
| hold cells | as few as the tree allows | 1,890 at the tree, 171 at global route, 4 in the ECO (and 1 slew buffer) |
| insertion delay | at most 350 ps | clk_core 285.9 / 235.3 / 211.3 ps at ss / tt / ff (extracted) |
| skew | at most 80 ps | clk_core 66.4 / 59.8 / 58.6 ps; clk_fabric 42.2 / 41.1 / 40.8 ps |
| scan | eight chains, shift passes | 8 chains, 20,317 flops with the end flops; `make l8-scan-shift` passes |
| four-state after reset | no control output unknown | passes on the final netlist (`make l8-four-state`) |
| project checks | pass | floorplan 10 of 10 (outline and macro count included), clock check, scan shift, four-state |
| static IR drop | at most 3% per rail | passes, worst 2.25% (15.7 mV) |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL lopperblade-l8 (not signed off): 26 passed; failed: ir, clocks`: the clock slew at the fabric chain's end flop (123.0 ps at TT against 60, pending), and the ir check's pending row of run L8-1's VDD drop, which no longer fails and is removed (runs/l8-3.rst, Sign-off) |

Closed:

* Channel count: `make l8-synth` gives 14 macros; the flow's macro count
  check (scripts/macro_count.py) fails on the base's six-channel netlist
  (runs/l8-1.rst).
* Specification at eight channels (doc/specification.rst, Eight-channel
  derivative), cases in tests/cases_l8 from the model's generator, the base's
  testbench unchanged: `make l8-function` on the fixed RTL (8628820) passes
  lock, design, bench 16 of 16, coverage and mutants (30 of 30, 19 of 20
  with survivor 104 proved equivalent at eight channels), frame period 512
  and latency 241 cycles (runs/function-l8.rst).
* Outline derived by the base's method (doc/physical.rst, Eight-channel
  derivative): 108,612 cells at synthesis, die 330.048 x 206.280 um
  (68,082 um2, 754 rows), six pin channels of 20.78 um sized from the macro
  buses; scripts/check_floorplan.py holds the derivative to it (`--die`,
  `--macros 14`): 10 of 10 on run L8-1's placed database.
* Power grid: the base's grid and feed rule; signoff/lopperblade_l8.sources.toml
  generated by scripts/power_sources.py from the derivative's grid (40 points
  per rail); macro power 39.5 mW in the configuration.
* `make ci` adds the derivative's lock, design and bench, its placement beside
  the base's, `signoff run --early` on its placed database and its floorplan
  and scan check: passes at 164464b on a clean clone with an empty HOME in
  24 min 44 s, and at ebe9899 (bench 16 of 16 at eight channels, outline
  10 of 10) in 32 min 6 s, both at THREADS=4 beside layout runs.

Open:

* Sign-off: run L8-3 fails the clocks check on one clock pin (the fabric
  chain's end flop, listed in signoff/pending); the head's stitch places the
  end flops beside their chains and has not been laid out at eight channels
  (runs/l8-3.rst). No derivative revision is signed off.
* The 2 of 99 tie pins of the stepping's clusters left without a stub by
  the prewire (runs/l8-3.rst), for a later stepping of the derivative.
* The south-east corner by the result pins holds only the packet unit and
  spares (runs/l8-3-routed.png); to be weighed before the outline is frozen.
* Run L8-3 was built in steps (`make l8-pdn`, `l8-grt`, `l8-route`,
  `l8-gds`, then the sign-off and the checks by hand), not by one
  `make l8-signoff` from an empty folder.
* The derivative's own B1 stepping is not built.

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
| `derivative/` | the eight-channel derivative: its RTL patch, make rules and design file |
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
| `make ci` | the test command: the model's self-test, the accept flag proof (`tests/formal/run.sh`), `signoff run --only lock,design,bench,coverage,mutants`, the derivative's lock, design and bench, the flows of both configurations through global placement side by side, `signoff run --early` on each placed database, and each floorplan and scan check |
| `make synth floorplan pdn place cts grt route eco final gds` | the flow stages into `build/lopperblade/`; `eco` plans slew and hold edits from extracted timing, draws the grid again, and routes only the changed nets; `final` first draws the spare stubs (`flow/stub_flow.sh prewire`) |
| `make signoff` | every stage to GDS, then three branches side by side: the base's `signoff run`; the project's clock, scan, four-state and floorplan checks with the base's views and their read-back; and B1 (the spare-cell edit on the base's final database, its `signoff run`, four-state check, XOR through M1 against the base, and its views with their read-back); fails if any branch failed (`SIGNOFF_JOBS` checks at a time in each `signoff run`); give `SIGNOFF_ARGS=--release` for the release bars, after a `signoff run CONFIG --record` of its own has written runs/signoff.csv |
| `make clock-check scan-shift four-state` | the project's clock tree, scan shift and four-state checks, the last two on the final netlist |
| `make four-state-rtl` | the four-state harness on the RTL, a quick check before layout |
| `make views` | the hand-off views: abstract LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC by mode written resolved |
| `make views-check` | reads the views back as a top level would (tests/top/) |
| `make b1-function b1-synth b1-layout b1-xor b1-views` | the B1 stepping: patched copy, bench, synthesis, spare-cell edit, XOR through M1, and B1's views with their read-back (eco/b1.mk) |
| `scripts/pg_network.tcl`, `scripts/ir_trace.py`, `scripts/hold_cells.py` | a supply net's resistor network, the IR drop by layer along the worst pin's feed path (runs/route-17.rst), and the hold cells by the endpoint they serve |
| `make congestion` | the global route estimate of the placed database |
| `make picture` | the layout picture of the placed database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `make l8-function l8-cases` | the eight-channel derivative's function sign-off and its cases (tests/cases_l8) |
| `make l8-STAGE`, `make l8-CHECK` | any flow target on the derivative (`l8-synth`, `l8-place`, `l8-grt`, `l8-route`, `l8-final`, `l8-clock-check`, ...) into `build/lopperblade_l8/`; give every derivative stage the same `THREADS` (8 in run L8-1), since it is part of the stamps |
| `make l8-signoff` | the derivative to GDS (routed-database ECO and prewire included), `signoff run signoff/lopperblade_l8.toml`, and its clock, scan shift, four-state and floorplan checks |
| `tests/flow/base_unchanged.sh REV` | shows that the checkout's make redoes no base or B1 stage of a build made at REV |

`build/` may be a link to a cache folder. Every result rebuilds from the
committed files.
