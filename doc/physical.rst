Lopperblade-XPC physical design
===============================

This note gives the floorplan, clocking, power grid, timing plan, scan and
spare cells of the block, and derives their main sizes. Figures marked as
estimates come from the plan's cell count and the macros' LEF sizes, before
any placed run. Measured figures are in runs/ with the run that made them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - ``clk_core``
     - 1.024 GHz (976.5625 ps), from the pixel rate
   * - ``clk_fabric``
     - 800 MHz (1,250 ps), asynchronous to ``clk_core``
   * - scan shift
     - 100 MHz on both clocks, ``scan_en`` at 1
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 3% uncertainty, 10% derate on the macros
   * - hold
     - SS and FF (and TT), 8 ps uncertainty
   * - port budgets
     - pixel inputs 440 ps, ``res_ready`` 560 ps, result outputs 600 ps,
       from the mean clock arrival at the port registers
   * - clock tree
     - insertion delay at most 350 ps, skew at most 80 ps, both clocks
   * - threshold voltage
     - SLVT at most 32% of cells
   * - outline
     - rectangle at 1.6:1 (width to height), 54% utilization with macros
   * - layers
     - signals on M1 to M7, power grid on M8 and M9
   * - static IR drop
     - at most 3% per rail
   * - spare cells
     - at least 2% of instances, every cell within 30 um of a spare cluster

Outline
-------

At ``LAG_CHANNELS`` = 6 the block holds 12 macros.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram7_256x32
     - 2
     - 8.36 x 42.0
     - 702
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361
   * - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - 11,236
   * - fakeram7_256x256
     - 1
     - 33.25 x 84.0
     - 2,793
   * - total
     - 12
     -
     - 15,092

The plan estimated 52,000 cells. The first synthesis gave about twice that
(runs/synthesis-size.rst), mostly in the transform's full-precision
multipliers, the 32-word result FIFO and the kit's lack of a 2:1 multiplexer
and a true-output flop, so the channel count was set to 6 and the outline
follows the synthesized size rather than the estimate.

The floorplan script sizes the core from the synthesized netlist. It grows
the cell area by 1.20 for scan, clock trees, repair and spares, the share
that the first placed run measured, adds the macro area and divides by 0.54.
Run 8 (commit 1fc561a) measured these figures.

.. list-table::
   :header-rows: 1

   * - item
     - run 8
   * - cells at synthesis
     - 98,427
   * - cell area at synthesis
     - 13,676 um2
   * - cell area grown by 1.20
     - 16,411 um2
   * - core
     - 305.4 x 190.9 um (707 rows)
   * - die
     - 309.7 x 193.6 um, 59,963 um2
   * - cell area on the routed database
     - 16,153 um2
   * - placed instances (no fillers)
     - 106,312
   * - utilization, final
     - 54.0% with macros

The outline was frozen with the RTL at these 707 rows, and make passes the
row count to the floorplan script (``FLOORPLAN_ROWS``), which then only
reports the size its rule would give. The fixes of findings P1 to P5 (design
review, Findings at the ports) add 2.4% of cell area: 14,041.8 um2 at
synthesis (101,687 cells) in run 18, which the rule would size to 712 rows and
a 60,803 um2 die, over the 60,000 um2 goal. In the frozen outline these
cells, grown by 1.20, fill 54.8% of the core.

The die stands at 1.600:1. The macro row holds the eight 84 um macros of
fakeram_256x128 and the binned macro, 167 um of macro width, and leaves
the pin channels between the facing pairs well over 13 um wide.

Floorplan
---------

The floorplan follows the data flow from west to east. Pixels enter on the
west edge, are buffered and registered in the south-west, resampled in the
middle and broadcast along the macro row, and results leave on the east edge.

* The 84 um tall macros form one row along the north edge, turned so that
  their pins face the logic. Facing pairs (R180 beside MX) share a pin
  channel. From west to east: raw lag 4, raw lags 3 and 2, raw lag 1 and the
  history frames, the history sums, the binned macro and binned lag 3, and
  binned lag 4. The raw lag buses run west from the history and the binned
  buses east.
* The flops that drive and capture each macro's pins stand in its channel,
  beside the pins. The channel mouths get soft blockages beyond the interface
  flops, and the macros have halos.
* The frame buffers and the reference macro sit in the south-west corner,
  beside ingest and registration. The resampler is between them and the
  history.
* Lag channel logic sits south of its macro, and the packet unit in the
  south-east beside the result pins. The readout path is a pipelined chain
  through the channels from west to east.
* ``px_*`` pins are at the middle of the west edge, ``res_*`` at the middle
  of the east edge, and the clocks, resets and scan pins at the middle of the
  south edge.

Power grid
----------

Standard cells take M1 rails with M2 followpins. Signals keep M1 to M7, so the
grid is M9 vertical straps and M8 horizontal straps above them.

* M9 straps of each net every 7.2 um, the two nets 3.6 um apart, 1.9 um wide.
  pdngen draws them 0.8 um wide and the flow widens them about their centre,
  so that the via stacks below stay where pdngen put them.
* Each rail is joined to every M9 strap of its own net by a stack two cuts
  wide (M2 to M9). Wider stacks closed too many M3, M5 and M7 tracks.
* M8 straps over every sixth rail of each net run across the whole core,
  macros included. In the rows they lie right above a rail of their own net,
  whose stacks join them. Over a macro a strap runs on the row of its own
  net's M4 pins nearest to its rail (at most 0.384 um off), so that the
  macro stacks of that row lie inside it and the other net's rows keep
  0.22 um from it; it steps to that row and back in the halo through a
  connector as wide as the strap. Every crossing with an M9 strap of its own
  net that has no stack gets a V8 pair. No macro stack is left out: the
  grid of run 9, which left out every macro stack within 0.12 um of a strap
  on its rail, doubled the VSS drop (runs/ir-9.rst).
* The macros' M4 supply pins are joined to every M9 strap above them by
  stacks four cuts wide. Wider pads break the M7 maximum width and the M5
  width rule.

Integration assumption: the block is fed from the ASIC's top grid at M9
points on an array of 40 um pitch per rail, starting 20 um from the south
and west edges. The same rule holds for both nets, each point on the nearest
M9 strap of its own net, so every feed is a VDD and VSS pair a few microns
apart. scripts/power_sources.py writes these points into the sign-off
configuration as ``power.sources``. Feeding every strap would hide the drop.

The macros draw most of the power. In run 8's sign-off the static analysis
gave 68 mW of 94 mW to the 12 macros, 4.4 to 7.9 mW each. With about
1.6 W/mm2 over the block, the 3% limit per rail needs the M8 straps to join
the M9 straps above a macro to those beside it, because the feed points of a
40 um array often land beside a macro rather than over it. In a hierarchy the
limit is shared between the levels, since their drops add. This block is the
lowest level, and the ASIC's top grid budget is outside it. runs/ir-9.rst
traces the drop by layer.

Clock tree
----------

The ``clk_core`` tree is a trunk from the mid-south pin to the middle of the
sinks, then an H-tree down to taps placed among the sinks, with gate copies
and leaf buffers under the taps. Each macro clock pin (25 fF) is a sink of its
own, driven by its own buffer from a point timed to arrive 20 to 40 ps ahead
of the mean register arrival, inside the skew budget, so that the 55 ps hold
at the macro inputs needs few delay cells. The macro clock slew stays within
the macro's characterized 227 ps. The ``clk_fabric`` tree is small and runs
from the same pin area to the east.

Clock gates sit a tree level ahead of their flops, so they are not counted in
the skew, and their enables are timed by the gates' own setup check.
Insertion delay and skew are measured by a project script over every flop
and macro clock pin.

The clock tree stage (``flow/clock_tree.tcl``) builds one of two trees,
chosen by ``CLOCK_TREE``. ``stock`` is the tree builder's tree of runs 4 to 8,
and ``trunk`` is our own. Both use SLVT clock cells, and each clock port
drives a BUFx24 placed at its pin, so that the port's own driver sees no wire.

Trunk
~~~~~

* Every clock gate is split into copies of at most 24 nearby registers within
  40 um (``flow/gate_clone.tcl``), and each copy is an ICGx8DC that drives its
  registers straight. The free registers are grouped in the same way, and each
  group gets a BUFx12f leaf buffer. At 25 fF the two take 29 and 28 ps at ss,
  so gated and free leaves start level.
* The H-tree (``flow/clock_trunk.tcl``) spans the bounding box of the leaf
  drivers. Its middle node splits it east and west, the next level north and
  south, and the two levels below it into quarters. Every node is a BUFx24 at
  the middle of its box, so that the branches of a level are of equal length.
* In each of the 16 last-level boxes the leaf drivers are grouped by
  bisection, at most 10 within 50 um, and each group gets a BUFx24 tap at its
  centroid. The taps therefore follow the sinks, and a dense box gets more
  taps rather than a larger one. A gate copy's clock pin is 5.9 fF, so 10 is
  about 60 fF of pins.
* The nets from the root to the last level carry the ``CLOCK_TRUNK``
  non-default rule, double spacing on M4 to M7 at the default width. The
  deck forbids widths of an even multiple of the minimum on these layers.
  The trunk's long runs belong on M6 (east and west) and M7 (north and
  south), but the global route gives every clock net M4 to M7 and OpenROAD
  has no layer range for one net, so the router has so far put them mostly
  on M4 and M5.
* The tree is then balanced by size, from the top down: a last-level node, a
  tap or a leaf driver whose latest register is more than 15 ps ahead of the
  clock's latest takes the next slower cell of its family (BUFx24, BUFx10,
  BUFx8, BUFx6f for the trunk, ICGx8DC down to ICGx4 for gate copies, BUFx12f
  down to BUFx4 for leaf buffers). No swap widens a cell, so none needs a new
  legalization, and a swap that brings no delay or makes its registers the
  latest is taken back.
* Each macro clock pin gets a BUFx12f beside it, fed from the last-level node
  or tap within 50 um whose arrival comes nearest the target
  (``MACRO_CLOCK_LEAD``, flow/macro_clock.tcl). A BUFx4 had to reach back 60
  to 100 um to a level early enough, and its wire slowed that level.
* The ``clk_fabric`` tree is the tree builder's, with its root buffer moved
  back to the pin afterwards. The builder moves it to the middle of the
  sinks, which left the port driving 100 um of wire.
* Setup is repaired at ss and hold at ss, tt and ff, with the HB delay cells
  allowed for hold only.

The levels are budgeted at ss on placement-estimated parasitics, with every
clock wire taken as M5, as in the flow and in the measurement. The limit is
350 ps at the latest sink. We design for 320 ps at the tree stage, because
routing and the hold cells move the tree, and a level's budget is the arrival
at its outputs.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - load
     - budget (ps)
     - measured, mean / latest (ps)
   * - clock port (BUFx4 in RVT drives it, from the SDC)
     -
     - root input, 2.6 fF
     - 6
     - 5.5
   * - root at the pin
     - 1 BUFx24
     - 95 um to the middle, 20 fF
     - 30
     - 29.4
   * - level 0, east and west
     - 1 BUFx24
     - 2 x 76 um, 30 fF
     - 80
     - 79.9
   * - level 1, north and south
     - 2 BUFx24
     - 2 x 48 um, 24 fF
     - 125
     - 122.8 / 123.0
   * - level 2, quarters
     - 4 BUFx24
     - 38 um and 24 um arms, 38 fF
     - 165
     - 159.6 / 163.0
   * - level 3, quarters
     - 16
     - 1 to 23 taps, 20 to 85 fF
     - 215
     - 209.7 / 219.9
   * - taps
     - 139
     - up to 10 leaf drivers, up to 62 fF
     - 265
     - 260.6 / 275.2
   * - leaf drivers
     - 870 gate copies, 209 leaf buffers
     - up to 24 registers, 14 to 24 fF
     - 300
     - 290.3 / 303.6
   * - register clock pins
     - 18,586
     -
     - 305, latest 320
     - 299.8 / 315.0

The measured column is the trunk's tree stage before hold repair (trial T2 in
runs/clock-tree-trials.rst). The levels above the taps are the tool's own
arrival at the driver outputs, and the register row is ``make clock-check``.
The latest registers sit under the dense taps of the result FIFO, where one
last-level node drives 23 taps.

The skew budget is 80 ps. The latest register may lie 15 ps behind the
register mean, and the earliest macro 40 ps ahead of it, which gives 55 ps at
the tree stage and leaves 25 ps for routing. A macro buffer takes its source
either on a last-level node or on a tap, about 40 ps later, so the leads come
out in two groups. With ``MACRO_CLOCK_LEAD=20`` they lie between -2 and 34 ps
on the flow's mean, which is about 10 ps below the measured mean. The figures
of each trial, at the tree stage and at global route, are in
runs/clock-tree-trials.rst.

Routed and extracted in run 20 (runs/route-20.rst), the tree
gives clk_core 286.9 ps at the latest sink and 68.6 ps of skew at ss (mean
265.6 ps); run 16 gave 285.9 ps and 63.5 ps, below the 315 ps that the
placement estimate (every clock wire taken as M5) gave at global route; the
difference was not traced level by level. The macros lead the register mean
by -1.9 to 47.3 ps at ss on run 20's final database.

Stock builder
~~~~~~~~~~~~~

* Every clock gate is an ICGx4 in SLVT. The tree builder treats the gates as
  a tree of its own and pads the faster of the two trees with delay buffers,
  so slow gated branches set the insertion delay of the whole tree.
* The builder uses SLVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx16f),
  clusters of up to 30 sinks within 40 um, and the double-spacing rule on
  the root nets. Clock wires over 60 um are buffered again afterwards to hold
  the clock pin slew.
* The SRAM clock pins are disconnected before the tree is built. Each then
  gets a BUFx4 beside its pin, fed from the ungated tree net whose arrival,
  plus a model of the buffer's own delay (50 ps and 0.35 ps for each um of
  wire at ss), comes nearest the target. A second pass corrects the model
  with each macro's measured delay. ``reports/macro_clocks.txt`` lists each
  macro's source and lead.

Run 4 and run 5 show that the stock builder does not meet 350 ps and 80 ps
(runs/clock-tree-4.rst), and run 8's final database gave 393.8 ps and
113.0 ps at ss.

Clock tree measurement
----------------------

``scripts/clock_tree_check.tcl`` measures the built trees of one database in
one mode and at one corner. ``make clock-check`` runs it for both modes
(``func`` and ``shift``) at ss, tt and ff, one OpenROAD session each, because
a session that holds several corners mixes their latencies. It measures
``DATABASE`` (by default the final database), writes one log a run to
``$(REPORTS)/clock_check/`` and fails if any run fails.

Each run reads the mode's SDC with ``::clock_tree_built`` set, so that the
port budgets take their reference pins from the tree, and then propagates
every clock. On a routed database the parasitics are extracted with the
kit's rules, as at sign-off. Before routing they are estimated from placement
with clock wires on M5, as in the clock tree stage, and the log says which
was used. Figures from such a database rest on estimated parasitics and are
recorded as estimates.

The sinks are the clock pins of every register, the reset synchronizers and
the spare flops included, and the ``clk`` pin of every fakeram macro. Clock
gates are not sinks. For each sink we take the latest rising arrival from the
clock port with the OCV derates taken off, and for each clock we check:

* the insertion delay at every sink, at most 350 ps.
* the skew, the spread between the earliest and the latest sink, at most
  80 ps.
* the slew at each macro clock pin, at most 227 ps, the range in which the
  fakeram views are characterized.
* the slew at every pin of the tree (buffers, clock gates and sink pins)
  against the mode's ``set_max_transition -clock_path`` limit, where it sets
  one.

Insertion delay and skew are properties of the tree, so they are measured
without the 5% OCV derates, which scale every arrival alike. Setup and hold
carry the derates at sign-off. The log
also gives each macro's lead on the mean register arrival of its clock (about
40 ps is planned) and the worst slew in each tree. Neither is judged. Our
constraints set no clock-path slew limit yet, so the worst slew is for
information. Setup, hold, the clock gating checks and the library limits on
slew and capacitance are left to the sign-off command.

A run that cannot measure fails. That covers a missing database, SDC or
Liberty file, a clock that is not propagated or reaches no sink, a sink with
no rising arrival or an ideal one, a macro that no clock reaches, and sinks
with no buffer between them and the clock port, which is how a database from
before the clock tree stage shows. The make target also fails a run that
ends without its verdict line or runs past ``CLOCK_CHECK_TIMEOUT`` seconds.

Note that in shift mode, with SE held at 1, OpenSTA passes only the falling
edge through a clock gate, although the gate passes the clock. The shift runs
therefore lift the case value on ``scan_en`` for the measurement. The tree
is the same in both modes.

``tests/flow/test_clock_tree_check.sh`` breaks a copy of a clock tree
database in two ways and expects a FAIL line that names the broken pin. One
feeds the first macro's clock buffer from the clock port net, and the other
puts four delay cells in front of one scan flop. It also expects the placed
database beside it to fail for want of a tree, and the verdict on the
unchanged database to agree with the figures that it prints.

Timing plan
-----------

One ``clk_core`` period is 976.6 ps. At SS with 5% OCV, a clock-to-output of
about 60 ps, a setup of about 30 ps and 29.3 ps of uncertainty, about 700 ps
remains for logic in each stage. Multipliers therefore take two or three
stages, adders are at most 32 bits a stage, and broadcast buses are
registered again about every 100 um. The macros carry a 10% derate because
they have a typical view only, which gives 240 ps from clock to read data and
55 ps of setup and hold. Every macro input is driven straight from a flop and
every read output is captured straight into a flop.

Cells are LVT first, with RVT and SLVT allowed where a path needs them. SLVT
stays at or below 32% of cells.

The one crossing between the clocks is the result FIFO. Its Gray pointers
pass through ``sync_2ff`` in both directions, bounded by a set_max_delay of
one core period with the hold check cut. The resets are asynchronous inputs,
bounded the same way and released through ``reset_sync``.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 is left to the
cells, so that a metal-only change never touches it, and M8 and M9 carry the
grid alone. The global route stage (``flow/global_route.tcl``) repairs setup
and hold again on routed parasitics and routes the repaired nets
incrementally. The detailed route stage (``flow/detail_route.tcl``) reads its
guides and runs the router to completion. The final stage (``flow/final.tcl``)
fills every free site with filler cells of all three Vt flavours, writes the
database, DEF and netlist, and then reports timing on extracted parasitics.

The first detailed route (run 4) did not converge. With one layer adjustment
of 0.25, the global router put most of the wire on M2 and M3, which also
carry the cells' pin access and the via stacks to the M9 straps. The global
route now reserves more of M2 (0.5) and M3 (0.45) than of M4 to M7 (0.15),
which moves about a fifth of that wire upward (runs/route-4.rst). The router
needs about 44 GB at 8 threads, so no other large job can run beside it.

The router does not see every V1 that the cells draw. Some cells (SDFHx1 and
the ICG cells among them) carry V1 inside, which their LEF gives only as an
obstruction or not at all, and the kit's LEF has no corner-to-corner rule
for V1. Run 11's router put a clock tap's V1 18 nm corner to corner from a
V1 inside an ICGx8DC copy, where the deck asks for 23 nm. The ECO route
therefore ends with a V1 guard. It reads the cells' V1 from the kit's cell
layouts, finds each router V1 closer than 23 nm corner to corner (18 nm on
facing edges) to one of them, and routes those nets again with V1 blockages
around the cell shapes nearby, with every other wire held. In run 12 it
found three clock tap vias and in run 13 two, routed their nets once more,
and found none after (runs/route-12.rst, runs/route-13.rst).

Nets that carry their driver's instance name, as the trunk's buffers and taps
do, take the suffix ``_net`` when the ECO stages read the routed database.
OpenSTA reads such a net's SPEF nodes as pins of the instance and drops its
parasitics, so extraction fails on any STA warning while it reads the SPEF.

Scan and spare cells
--------------------

There are eight scan chains, 0 to 6 on ``clk_core`` and 7 on ``clk_fabric``,
so no chain mixes clocks. Flops are swapped to SDFHx* after the floorplan and
stitched by location after global placement. SDFH has only a QN output, so
chains invert. Each chain ends on a flop of its own (``scan_end_i``) placed
beside the chain's last flop: an SDFHx1 whose D is tied low and whose clock is the
root of the chain's clock, ahead of every clock gate. With ``scan_en`` at 0
it loads 0 at every clock edge, so ``scan_out[i]`` is known in functional mode
whatever the last register of the design holds, and no register of the
design, a synchronizer's first stage least of all, drives a scan output. The
reset synchronizers use asynchronous-reset flops and stay off the chains.

The stitch's bands of placement do not follow the clock tree, so most shift
paths would run from one leaf net of the tree to another, and the tree's skew
then falls on a path with no logic. The tree stage therefore reorders each
chain by clock leaf before its hold repair (``flow/scan_reorder.tcl``). The
flops of one leaf follow each other, the leaves follow each other by the mean
old position of their flops, and each chain keeps its flops, its first scan
input and its end flop. The stage writes the new order to
``$(RESULTS)/6_scan_chains.tsv``. On the head's tree this takes the leaf
crossings from 11,892 to 1,326 and the tree stage's hold cells from 6,755 to
1,897 (runs 10 and 13).

Spare cells are at least 2% of instances, including clocked scan flops on the
``clk_core`` chains. They stand in clusters of about 20 cells on a grid of at
most 30 um pitch over the logic and the macro channels, so that no cell is
farther than 30 um from a spare cluster, measured along the routing axes. A
cluster holds NAND2, NOR2, INV, AND2, OR2, AOI21, OAI21, MUX2, XOR2, BUF, two
SDFHx1 and tie cells. The gates are dont_touch with their inputs tied, and the
flops are left free for the clock tree builder.

Scan shift simulation
---------------------

``make scan-shift`` shifts a known pattern through every scan chain of a
gate-level netlist in Icarus Verilog. It reads ``SCAN_NETLIST``, by default
``$(RESULTS)/9_final.v``, and the chain table ``SCAN_CHAINS`` that
the tree stage writes, by default ``$(RESULTS)/6_scan_chains.tsv``.
It works in ``$(RESULTS)/scan_shift/`` and ends with a ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL`` line, and its exit code follows that line.

Before the simulation, ``scripts/scan_shift.py`` holds the netlist to the
table. Every SDFH flop must be listed exactly once. The SI pin of each flop is
traced back through buffers and inverters to the flop before it in the table,
or to ``scan_in`` for the first, and a link that ends anywhere else is
reported as a structure fault. The trace also counts the inverters on each
link, so the expected data follow from the flops and inverters of each chain
and not from an assumption of direct wires.

The bench then does the following:

* Both resets are held low for 16 cycles of both clocks with ``scan_en`` at 0
  and released, and 8 more cycles run before ``scan_en`` rises.
* The chains of each clock are shifted in turn at 100 MHz while the other
  clock stands still, so a flop on the wrong clock fails. Each clock gets
  twice the length of its longest chain plus 80 cycles, which fills every
  chain and shifts its whole content out again.
* Each chain gets a pattern of its own, 32 zeros, 32 ones and eight
  alternations followed by a pseudo-random sequence, so that crossed chains
  show.
* Every bit at ``scan_out`` from the cycle in which the chain is full is
  compared with the input, delayed by the chain length and inverted as the
  chain's flops and inverters demand. An unknown bit counts as wrong, and the
  first wrong bit of each chain is reported with its cycle.
* After each of the last eight shift cycles of a clock, the state of every
  flop is compared with the bit that its table position must hold. This
  catches flops out of order, which the output stream alone cannot show.

We simulate only the shift cone of the chains, that is, the cells that feed
the SI, SE and clock pins of the scan flops and the scan outputs. D pins and
clock gate enables are left open and read as unknown. A flop or clock gate
that is not forced by ``scan_en`` therefore turns unknown and fails, whatever
the functional state would have been. The reset logic is outside this cone,
so the result does not depend on the reset state.

Combinational cells and clock gates use the kit's Verilog models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has RVT models only,
so every threshold flavour is mapped onto the RVT cell of the same function.
The scan flops use our own model in ``scripts/scan_shift_cells.v``, because
the kit's SDFH model runs about three times slower in Icarus and has no
delay outside its specify block, which lets a flop behind more clock buffers
sample its neighbour's new state. Our model delays QN by 10 ps, and every run
first compares it with the kit's SDFHx1 from each state and for every input
value with a clean clock. The chains are shared out over three simulations
side by side (``--jobs``), each holding the cone of its own chains, because
Icarus spends its time on the clock edges of every flop that it holds.

A check that cannot run fails. This covers a missing simulator, model or
input file, a netlist statement or table line that is not understood, a
simulator that exits with an error or stops early, and a run longer than
``--timeout`` (900 s).

The simulation does not check:

* shift timing. It has no delays, so setup and hold in shift mode are left to
  the sign-off timing of the ``shift`` mode.
* capture. The D pins are open, so the functional paths into the scan flops
  are covered by the equivalence check and the bench on the netlist.
* the reset synchronizers, which are off the chains.

Results so far are below. The netlists were written from run 4's databases
with ``write_verilog``, leaving out taps, fillers and decaps. The times were
taken while flow runs shared the machine. The final netlist has not been
checked yet, since no run has reached the final stage.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - buffers on the chain paths
     - time
   * - run 4, ``5_dpl.odb``
     - PASS, 8 chains, 18,758 flops, 19,412 bits out
     - 2 to 8 a chain, the scan port buffers among them
     - 95 to 124 s
   * - run 4, ``6_cts.odb``
     - PASS, 8 chains, 18,758 flops, 19,412 bits out
     - 29 to 1,207 a chain, mostly hold buffers
     - 128 to 159 s

No chain path of either netlist holds an inverter.

``tests/flow/test_scan_shift.sh`` takes a netlist and a chain table and
expects PASS. It then writes a copy with one fault on chains of its own into a
temporary folder: a link of chain 5 tied low, an open link on chain 2, two
flops of chain 7 swapped, one flop of chain 3 with SE tied low, and SE tied
low on a clock gate that drives chains 0 and 1 alone. It expects each of
these chains to fail in the right way, with unknown bits where an input is
open, and chains 4 and 6 to pass. It also expects a FAIL for a missing
netlist, an unparsed statement, a cut chain table, a missing simulator and a
time-out. On run 4's clock tree netlist its 15 cases pass in 4 to 6 minutes.
The swapped flops pass the output stream, as they must, and fail the
structure and flop state checks.

Metal-only stepping
-------------------

A later stepping, B1, adds two changes in metal only, using spare cells:

* Frames whose peak lag (the integer shift before clamping) is 4 or more in
  magnitude on either axis are neither accumulated nor counted. The decode
  gates the D nets of ``accept_frame`` and ``valid_frame`` in the resampler.
  The lags are held in the resampler's registers from one cycle before the
  flags load until the frame's last word.
* A sticky status flag, set by such a frame and cleared by reset, is held in
  a spare flop and put into the reserved bit [57] of the first status word
  while the status word is selected.

No cell is added or moved, and every layer through M1 matches the base. The
base draws a V1 and a short M2 stub on every free spare output and on the tie
pins of the clusters that B1 takes, between its ECO route and its final stage,
so B1 connects these pins on M2 and above (doc/b1.rst).

GDS
---

``make gds`` streams ``9_final.def`` to ``9_final.gds`` with
``flow/stream_gds.py``, which KLayout runs in batch (``$PYTHON_EXE`` with the
``klayout`` module runs it too, with the same settings as ``name=value``
arguments). The script works as follows:

* The DEF is read with the technology LEF, the three cell LEFs and the macro
  LEFs, and with the layer map of the kit's ``asap7.lyt``. The .lyt names its
  LEF relative to the DEF's folder, and a DEF read from another folder loses
  every via of the technology LEF with only a warning. The script therefore
  gives KLayout every LEF by its absolute path and reads nothing from the
  DEF's folder.
* The standard cells take their layout from the kit's L, R and SL GDS
  libraries and stay instances under the top cell ``lopperblade``. Nothing
  is flattened.
* The kit has no layout for the fakeram macros, so they stay empty cells
  (black boxes), and the log names each one. The sign-off decks take a macro
  without GDS as a black box.
* Placement blockages and regions are left out, since they are no mask data.

The script then reads the written GDS back and fails if the top cell is not
``lopperblade``, if a cell other than a fakeram is empty, if the number of
cell instances differs from the DEF's components, if a via that the DEF names
is missing or has no cut shape, if the via count differs from the DEF's, or if
no signal net has a via. A placed DEF passes the last check only with
``allow_unrouted=1``. A component whose master no LEF defines also fails it.

What was run:

* Run 4's placed DEF (``5_dpl.def``) streamed with ``allow_unrouted=1`` in
  13 s. The GDS held 104,253 cell instances, the DEF's count, and 179,978
  supply vias, with the 12 fakeram instances as empty cells. Without the flag
  the script failed for want of signal vias, and with the cell LEFs left out
  it failed on every master.
* No routed DEF of the block exists yet. We routed a 30 x 20 um cut of run
  4's placement (1,370 cells) in a scratch session and streamed it through
  ``make gds`` in 10 s, with all 13,828 signal vias. With the technology LEF
  left out, KLayout dropped VIA12 to VIA56 with warnings only, and the script
  failed on each of them.

Hand-off views
--------------

``make views`` writes the views of ``9_final.odb`` into
``$(RESULTS)/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lopperblade.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``: the pins,
       and every layer that the block uses obstructed over the block
   * - ``lopperblade.v``
     - netlist without taps, fillers and decaps
   * - ``lopperblade_ss.spef``, ``_tt``, ``_ff``
     - parasitics extracted with the kit's ``rcx_patterns.rules``
   * - ``lopperblade_ss.lib``, ``_tt``, ``_ff``
     - timing models of functional mode from ``write_timing_model``
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode, written resolved by ``write_sdc``

Each view comes from its own OpenROAD session: one for the abstract and the
netlist, one for the parasitics, and one for each corner's timing model, with
that corner's Liberty alone. With several corners loaded, the fast model
would take the slow clock-to-output and hide hold misses at the top. The
kit's extraction rules describe one corner, so the three SPEF files hold the
same extraction.

A timing session reads the corner's SPEF and then ``func.sdc`` with
``scan_en`` held at 0, as sign-off reads it. It sets ``::clock_tree_built``
when every clock port drives only buffers and inverters. Two steps guard
against errors of ``write_timing_model`` that we measured on run 4's clock
tree database (``6_cts.odb``) at ss:

* ``set_driving_cell`` is read only for inputs that are no clock source. With
  the driving cell on the clock ports, every clock arc, hold value and
  clock-to-output of the model came out 30 to 39 ps larger, and every setup
  value as much smaller.
* The SPEF is read again just before the model is written. On a built tree
  the SDC times the design to find the mean clock arrival, and a model
  written after that was 22 to 29 ps slow at every output.

Known limits:

* The fakeram macros are black boxes in the GDS.
* The fakeram views are typical only and are read at every corner, so a
  model figure that rests on a macro's timing is an estimate.
* The models hold none of the SDC's derates. With the derates unset, the ss
  model of run 4's placed database was unchanged. The 5% OCV and the
  macros' 10% derate must therefore be applied at the top.
* Setup and hold are single values, and the Liberty lists VDD and VSS as
  plain inputs without timing.
* Each mode's SDC is written resolved by a timing session and sources
  nothing. Read alone, the shift-mode SDC leaves endpoints unconstrained,
  since sign-off adds that mode's port budgets from its configuration
  (runs/views-readback.rst).

What was run:

* No final database exists yet. The views were written from copies of run
  4's clock tree database (``6_cts.odb``) and placed database
  (``5_dpl.odb``), with parasitics estimated from placement and written under
  the SPEF names by hand, so their figures are estimates.
* On the clock tree database the abstract, the netlist and the three models
  took 4 min 47 s with two threads. Each model has the block's 107 ports and
  VDD and VSS, the same pins as the LEF.
* On the placed database the parasitics session failed, as it must with no
  routing to extract. With placement estimates in its place, the three models
  took 2 min 33 s. The same session extracted the routed cut above in 2 s.

Eight-channel derivative
------------------------

``lopperblade-l8`` is the block at ``LAG_CHANNELS`` = 8, with raw lags 1 to
4 and binned lags 6, 8, 10 and 12 (derivative/l8.mk builds it from a patched
copy of the RTL into build/lopperblade_l8/). Every target is the base's. The
sections above describe the base; this one gives what the derivative changes
and derives its outline by the base's method (Outline, above).

Outline
~~~~~~~

At eight channels the block holds 14 macros: two more fakeram_256x128 for
binned lags 10 and 12.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - fakeram7_256x32
     - 2
     - 8.36 x 42.0
     - 702
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361
   * - fakeram_256x128
     - 10
     - 16.72 x 84.0
     - 14,045
   * - fakeram7_256x256
     - 1
     - 33.25 x 84.0
     - 2,793
   * - total
     - 14
     -
     - 17,901

The floorplan script applies the base's rule unchanged: the synthesized cell
area grown by 1.20 for scan, clock trees, repair and spares, plus the macro
area, divided by 0.54, at 1.6:1 with the row count rounded down and five rows
of margin. The figures are those of the derivative's floorplan in the run
recorded in runs/l8-1.rst; the base column is the same script on the base's
netlist in the same session (both netlists from synthesis at 71cd4ae, flow
scripts as in run 17).

.. list-table::
   :header-rows: 1

   * - item
     - base
     - derivative
   * - cells at synthesis (macros included)
     - 98,742
     - 108,612 (+10.0%)
   * - cell area at synthesis
     - 13,701.4 um2
     - 14,996.4 um2
   * - cell area grown by 1.20
     - 16,441.7 um2
     - 17,995.7 um2
   * - macro area
     - 15,092.2 um2
     - 17,901.2 um2
   * - core
     - 305.424 x 190.890 um (707 rows)
     - 325.728 x 203.580 um (754 rows)
   * - die
     - 309.744 x 193.590 um, 59,963 um2
     - 330.048 x 206.280 um, 68,082 um2
   * - utilization with grown cells
     - 54.1%
     - 54.1%

The derivative's outline is held at these 754 rows too (``L8_ROWS`` in
derivative/l8.mk). With the fixes of P1 to P5 its netlist has 15,376.0 um2 of
cells at synthesis, which the rule would size to 759 rows. In the 754-row
outline the grown cells fill 54.8% of the core (run L8-2, runs/l8-2.rst).

The derivative's die is 13.5% larger than the base's. scripts/check_floorplan.py
holds the derivative's placed and final databases to this outline (``--die
330.048 206.280``, within 0.5 um a side) and to its 14 macros (``--macros
14``).

Pin channels
~~~~~~~~~~~~

The north row holds eleven 84 um macros, west to east: raw lags 4 and 3, raw
lags 2 and 1, the history frames and sums, the binned macro, binned lags 3
and 4, binned lags 5 and 6 (binned lags 6, 8, 10 and 12 in frames). That is
ten fakeram_256x128 of 16.72 um and the 33.25 um binned macro, 200.45 um of
macro width. The facing pairs (R180 beside MX) share a channel and the binned
macro faces west into a channel of its own, so the row has six channels.

Each channel is sized from the buses that enter it. A macro's pins lie on
M4 along its channel edge, and every one of them leaves the channel
southwards on the vertical layers M3, M5 and M7.

.. list-table::
   :header-rows: 1

   * - channel (west to east)
     - macro signal pins entering
   * - raw lags 4 and 3
     - 2 x 267 = 534
   * - raw lags 2 and 1
     - 534
   * - history frames and sums
     - 534
   * - binned macro
     - 523 (256 in, 256 out, 8 address, 3 control and clock)
   * - binned lags 3 and 4
     - 534
   * - binned lags 5 and 6
     - 534

A fakeram_256x128 has 267 signal pins (128 in, 128 out, 8 address, chip
enable, write enable and clock). The channels carry the same bus within 2%,
so they take equal widths. The vertical tracks per um of channel are 27.8 on
M3 (0.036 um pitch), 20.8 on M5 (0.048 um) and 15.6 on M7 (0.064 um); with
the global route's adjustments (0.45 on M3, 0.15 on M5 and M7) 46.3 remain,
so 534 signals need at least 11.5 um. The core width left over by the macros
gives (325.728 - 200.45 - 11 x 0.054) / 6 = 20.78 um a channel (the floorplan
log: "North row: 11 macros, 6 channels of 20.78 um"), 962 usable vertical
tracks for 534 macro signals (56%), against 27.6 um and 42% in the base. The
readout chain and the binned broadcast bus cross the channels from west to
east, so they need horizontal tracks rather than these.
