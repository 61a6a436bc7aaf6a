B1 layout ECO on run 9's final database
======================================

The B1 stepping is made by ``make b1-layout`` on the base's final database.
``flow/eco_b1.tcl`` connects 20 spare cells and destroys the wires of the 44
nets whose pins change, ``flow/eco_route.tcl`` routes those nets alone with
every other wire held, and ``flow/eco_b1_final.tcl`` fills and writes the
database, DEF and netlist, from which the GDS is streamed. doc/b1.rst gives the
cells and nets.

Every run was made in a folder of its own under the build cache, on copies of
a final database with the B1 netlist of ``make b1-synth`` beside it, at 4
threads unless stated. The base databases were run 8's (``make signoff`` of
commit 1fc561a) and run 9's (the current flow, written at 17:11).

Result on run 11
----------------

Run 11's ``make signoff`` (runs/route-11.rst) ran the B1 edit on its base's
final database in the ``signoff-b1`` branch, at commit 26cb559, 8 threads::

    b1 edit: 2527 free spares in 133 clusters
    b1 edit: 20 spare cells connected, 44 nets to route
    eco hold: 44 changed nets, 104796 held nets as special wires, ... 0 guides kept, 96 s, peak 1048 MB
    eco route: 0 violations, 319 s, peak 6160 MB
    held nets compared    104874
    held nets differing   0
    eco compare: 0 held nets differ, 0 missing

The B1 sign-off (``-j 5 --record``, beside the base's; its deck alone took 4,671 s) gives::

    SIGNOFF FAIL lopperblade-b1 (not signed off): 26 passed; failed: drc; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Equivalence with the patched RTL, the goals (0 cells added, removed, moved
or resized; 44 nets routed again), placement, base layers, pins, outline,
LVS, IR (2.04% and 2.29%), and timing in both modes at every corner (setup
+41.7 ps, hold +1.0 ps) pass. The deck's one failure is the base's V1.S.2
marker at (209.09, 162.44) um, which B1 keeps. The [frozen] M1 item is open
on its pending row: 43 nets, with 105 V1 via places that the base does not
hold (72 on spare cells, 33 on other cells) and 86 that B1 drops (53 of them
the used spares' tie vias), counted as for run 9c below. The lock check is
N/A in the clone (no locked files beside it). The ``--record`` run wrote
runs/signoff.csv's first lopperblade-b1 rows.

The XOR through M1 against run 11's base GDS (``make b1-xor``)::

    DIFF 19/0 M1: 44 polygons, 0.008455 um2, base 3199222 shapes 0 texts, revision 3199241 shapes 0 texts, first at (174.0960, 67.5450) um
    XOR FAIL: 1 of 19 layers through M1 differ or are empty

As on run 9c, the difference is M1 alone, and the front-end layers and V0
are equal. On run 9c the polygons were V1 pads past the ends of pins; on run
11 they were not traced one by one.

Result on run 9c
----------------

Run 9c's final database (runs/route-9c.rst) is the base. In build/run9c::

    make b1-layout BUILD=build/run9c THREADS=4 -o build/run9c/lopperblade/9_final.odb -o build/run9c/lopperblade/9_final.gds
    make b1-xor BUILD=build/run9c -o build/run9c/lopperblade/9_final.gds -o build/run9c/lopperblade_b1/9_final.gds
    signoff run signoff/lopperblade_b1.toml -D build=build/run9c -j 4 --out build/run9c/signoff/b1

The edit chose the same 20 spares and 44 nets as on run 9::

    eco hold: 44 changed nets, 104944 held nets as special wires, ... 0 guides kept, 75 s, peak 1052 MB
    eco route: 0 violations, 498 s, peak 5256 MB
    held nets compared    105024
    held nets differing   0
    eco compare: 0 held nets differ, 0 missing

The XOR through M1 against run 9c's GDS::

    DIFF 19/0 M1: 50 polygons, 0.009713 um2, base 3205283 shapes 0 texts, revision 3205300 shapes 0 texts, first at (153.8280, 87.5500) um
    XOR FAIL: 1 of 19 layers through M1 differ or are empty

The full B1 sign-off (``-j 4``, 99 min beside run 9c's second run)::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  bench        16 of 16 items passed, 164 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 250 s
    PASS  crossings    5 of 5 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  placement    4 of 4 items passed, 542 s
    FAIL  frozen       7 of 8 items passed, 619 s
            fail layer/M1: 41 changes: _082507_ (VIA12 new at 176.409 87.291), _082509_ (VIA12 new at 173.637 8...
    PASS  grid         7 of 7 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 892 s
    PASS  electrical   13 of 13 items passed, 1787 s
    PASS  parasitics   3 of 3 items passed, 1787 s
    PASS  slack        42 of 42 items passed, 1793 s
    PASS  corners      11 of 11 items passed, 1793 s
    PASS  power        4 of 4 items passed, 2064 s
    PASS  gatesim      24 of 24 items passed, 2270 s
    PASS  exceptions   3 of 3 items passed, 2484 s
    PASS  constrained  19 of 19 items passed, 2485 s
    PASS  clocks       16 of 16 items passed, 2485 s
    PASS  sdc          23 of 23 items passed, 2485 s
    PASS  macros       19 of 19 items passed, 2612 s
    PASS  ir           2 of 2 items passed, 2762 s
    PASS  mutants      2 of 2 items passed, 4012 s
    PASS  routing      6 of 6 items passed, 4422 s
    PASS  rtl          7 of 7 items passed, 4964 s
    PASS  drc          3 of 3 items passed, 4997 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lopperblade-b1 (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, r...

Every check of the B1 netlist and layout passes except two. The [frozen] M1
item fails on the V1 vias as on run 9, and it now stands in signoff/pending
(added after this run had started). The record check fails because
runs/signoff.csv holds no figures for lopperblade-b1 yet; B1 needs one run
with ``--record``, which was not made. The goals (no cell added, removed,
moved or resized) pass, and so do LVS, with no short on this base, and the
timing of B1 in both modes at every corner.

What the [frozen] M1 item counts
--------------------------------

The item's 41 nets were compared with run 9c's B1 sign-off files
(``frozen/start.def`` and ``frozen/final.def`` in its output folder) by a
one-off script outside the repository that lists, per net and over the whole
block, the places of the V1 vias (``VIA12``) that land on M1. The item
counts places, not nets: 44 nets gained a V1 place of their own, but only 41
nets own a place that the base held for no net at all, or held a place that
no net holds in B1, and those 41 are the item's count. So a V1 via that
stays where the base had one passes, whichever net it is on now.

.. list-table::
   :header-rows: 1

   * - V1 places
     - on spare cells
     - on other cells
     - all
   * - in B1 only
     - 68
     - 30
     - 98
   * - in the base only
     - 51
     - 30
     - 81

(The owner is the cell whose outline, from the kit's LEF sizes, holds the
place.) The 51 base places on spares are the tie-low vias of the used spares'
inputs, which the route of the B1 nets reached at other places; the 30 on
other cells are pins of nets routed again as a whole, where the router chose
another access point. If each changed net kept its V1 places, about 17 new
places would be left, on the used spares' outputs, which carry no V1 via in
the base since nothing is connected to them. The item can therefore pass only
with a change to the base: a V1 via drawn on every spare output (and kept on
every spare input) before tape-out, with the B1 route held to those places.

Result on run 9
---------------

``make b1-layout BUILD=<copy> THREADS=4``, with the base's database and the
B1 netlist taken as up to date (``-o``), with the scripts of commit
b2e0645::

    b1 edit: 20 spare cells connected, 44 nets to route
    eco hold: 44 changed nets, 104944 held nets as special wires, boxes exact 949383, sliver 19, split 6698, 0 guides kept, 63 s, peak 1052 MB
    [INFO DRT-0157] Number of guides:     595
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco route: 0 violations, 398 s, peak 5254 MB
    held nets compared    105024
    held nets differing   0
    eco placement: check_placement passed on .../lopperblade_b1/8_eco.odb
    eco compare: 0 held nets differ, 0 missing
    [INFO DPL-0001] Placed 0 filler instances.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - edit (``flow/eco_b1.tcl``)
     - 14 s
   * - route (``flow/eco_route.tcl``), of it ``detailed_route``
     - 9 min 33 s, 398 s
   * - fill and write (``flow/eco_b1_final.tcl``)
     - 4 min 36 s
   * - GDS
     - 39 s

``signoff run signoff/lopperblade_b1.toml -D build=<copy> --only
equiv,frozen,goals,lvs -j 1`` on the result (9 min 21 s, peak 13.2 GB)::

    PASS  equiv        6 of 6 items passed, 218 s
    FAIL  frozen       7 of 8 items passed, 468 s
            fail layer/M1: 41 changes: _082507_ (VIA12 new at 176.409 87.291), _082509_ (VIA12 new at 173.637 88.101), ...
    FAIL  lvs          6 of 7 items passed, 556 s
            fail shorts: 1 shorts: VDD to VSS
    ERROR goals        4 of 7 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - check
     - base, run 9
     - B1 on run 9
   * - equiv against its netlist
     - pass (run 9's full sign-off)
     - pass against the B1 netlist
   * - frozen ports, placement, base layers, clock tree, pins, outline
     -
     - 0 changes each
   * - frozen layer M1
     -
     - 41 nets whose V1 vias changed
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 44
   * - held nets differing from the base
     -
     - 0 of 105,024
   * - router violations
     -
     - 0
   * - lvs opens
     - 0
     - 0 of 105,069 nets
   * - lvs shorts
     - 1, VDD to VSS
     - 1, VDD to VSS

The goals that failed to run are the bench, latency and die area figures,
which this selection of checks does not measure. The four cell goals passed.
The VDD to VSS short is the base's own, as run 9's full sign-off run reports
the same one, and the edit touches no supply net.

Cells counted as added
----------------------

The first version of the edit took the cluster's tie-high cell for the fourth
input of the status bit's AO22, as the gate table of doc/b1.rst has it. On run
9 it connected 21 cells and 45 nets, routed to 0 violations with 0 held nets
differing, and passed equiv (200 s). The goals check then gave::

    FAIL  goals        3 of 7 items passed, 0 s
            fail cells_added: 1 (at most 0)

with placement, base_layers and clock_tree at 0 changes and the same set of
instances in both netlists that the check wrote. The only cell whose
connections went from none to some was the tie-high cell, so the edit takes the
AO22's B1 and B2 both from the old D net, which gives the same function
without it. With that
change cells_added is 0 and equiv still passes (the result above).

Vias on M1
----------

Both versions fail the [frozen] item on M1, for 41 of the 44 changed nets (42
of 45 in the first version)::

    fail layer/M1: 42 changes: _082507_ (VIA12 new at 176.409 87.291), _082509_ (VIA12 new at 173.637 88.101), ...

Every pin of an ASAP7 cell is on M1, so each new connection to a spare needs a
V1 via on the pin, and the check counts the via as an M1 change. No edit in
spare cells can avoid that.

The M1 geometry itself does change a little. ``python3 scripts/xor_front.py``
on run 9's GDS and the B1 GDS (5 min 13 s, 2.0 GB) finds every layer below M1
the same, and M1 different::

    DIFF 19/0 M1: 50 polygons, 0.009713 um2, base 3205283 shapes 0 texts, revision 3205300 shapes 0 texts, first at (153.8280, 87.5500) um
    XOR FAIL: 1 of 19 layers through M1 differ or are empty

A short KLayout script outside the repository listed the 50 polygons in the
area of the edit, and an odb session named the cell under each. Nearly all are
18 by 11 nm, half the M1 pad of a VIA12 (18 by 22 nm), so each marks a V1 pad
that reaches past its pin. 20 are in the base alone and 30 in B1 alone:

* 38 lie on spare cells, the used ones and also unused ones of the three
  clusters, whose inputs stay on the rerouted tie-low nets.
* 12 lie on other cells, among them ``u_resampler.latched_lag_y[5]``, the
  reset buffer ``place7195`` and gates on the lag nets, which kept their
  connections but whose nets were routed again as a whole.

So the router places a pin's via anew whenever its net is rerouted, and its
pads reach past the end of the pin. Two changes would be needed for B1 to
match the base through M1: keep the old wire of a net that only gains a load
and route the new branch alone, and keep every new V1 pad inside its pin.
Neither is made yet, so that requirement is not met.

Keeping the base's V1 places: three probes
------------------------------------------

The probes ran on copies of run 11's base final database and B1 edit
(44 changed nets), with the ECO route of commit cfba197 changed by one-off
scripts outside the repository, at 4 threads. Of the pins on the 44 nets,
194 have a V1 of the base on their M1, 19 (the flops' D and SI) are reached
on M2 and need none, and 19, the used spares' outputs, have none in the base.

* **V1 blockages.** In the scratch design, each such pin's M1 was blocked for
  V1 except a window of one cut spacing (18 nm) around the base's via, and
  the spare outputs' pin ends were blocked for 2 nm, where a new pad would
  reach past the pin (668 blockages). The router's pin access does not
  heed blockages of the block: it placed vias on them, and the route stood at
  17 violations on V1 from its 11th iteration on; a second run stopped after
  4 iterations had 42 (34 cut shorts with a blockage, 8 cut spacing).
* **Pins moved up to M2.** In the scratch design, each instance with such a
  pin took a generated copy of its master whose pin was the M2 pad of the
  base's via, with the pin's M1 and the via's cut as obstructions, and the
  via was to be added back to the routed wire (194 vias on 140 instances).
  Pin access found no access point for 34 of the pads; with those 34 left on
  M1, it found none for 9 others. The probe was stopped there.
* **Pins as M2 stubs.** As the second probe, but each pin took the base's M2
  on the via's track, up to 36 nm either side of the via, as its shape. Pin
  access then reached all 194, and the router stopped in its first
  iteration on a connectivity error (``DRT-0206``, net ``spare_60_low``),
  where stubs of neighbouring tie pins touched. With the stubs cut 18 nm
  apart between neighbours, pin access failed on 2 of the 194 (the B2 pins
  of two AO22 spares); with 9 nm stubs, on 5. No route was reached.

So no probe reaches a route that keeps the base's V1 places, and each
would leave the 19 spare outputs, which have no V1 in the base, to gain one. A
base that draws a V1 and an M2 stub on every spare pin, inputs and outputs,
would let B1 change M2 and above only; that needs a new base layout.

A fourth probe: stubs drawn in the base
---------------------------------------

The fourth probe changes the base as well, on a copy of run 13's final
database, with the scripts of commit 03253b5 in eco/stub_probe (since moved
into flow/ as the prewire and b1_route stages of ``flow/stub_flow.sh``), at 4
threads:

* **Base prewire.** Every free spare output takes a V1 and a short M2 stub
  on a net of its own (``<instance>_<pin>``, dont_touch, one pin), and the
  tie-low nets of the used clusters (60, 61 and 84) are taken up, each tie
  pin takes a stub that is legal as a net of its own, and the tie nets are
  routed again from those stubs (0 violations, 75 s, 0 held nets changed).
  2,256 of the 2,261 spare outputs got a legal stub (five M2 conflicts with
  routed wires); on the placed database, before routing, all 2,261 would.
  ``signoff run --only structure,equiv`` passes on the prewired base.
* **B1 route from the stubs.** The unchanged B1 edit connected the same 20
  spares and 44 nets, with the used outputs' stub nets renamed to their B1
  nets. Each pin of a changed net became the M2 stub of its base V1 in a
  generated master (213 of 232 pins; 19 reach M2 in the cell), and the
  scratch route of flow/eco_route.tcl's kind converged::

      Number of violations = 87 / 7 / 2 / 0
      stub route: 0 violations, 211 s, peak 5083 MB
      eco compare: 0 held nets differ, 0 missing

  The router drew no V1. After the splice there are 304,392 V1 places in
  both the prewired base and B1, none added and none dropped, no open net,
  and the V1 guard finds none too close.
* **XOR through M1** of the B1 GDS against the prewired base's GDS::

      XOR PASS: 19 layers through M1 equal

* **Sign-off.** ``signoff run signoff/lopperblade_b1.toml -D
  build=<probe build> --only frozen,goals,equiv -j 2`` (4 min 8 s), with the
  prewired base as the base::

      PASS  equiv        6 of 6 items passed, 111 s
      FAIL  frozen       8 of 9 items passed, 245 s
              fail pending/layer/M1: nothing fails under the pending row lopperblade-b1:frozen:layer/M1: remove the row

  Every [frozen] item passes, layer/M1 with 0 changes, and the one failure
  is the pending row that no longer has a miss under it. The goals check
  passes the four cell goals (0 added, removed, moved, resized; 63 nets
  routed again, the tie nets included) and errs on the bench and area
  figures, which this selection does not measure. LVS, DRC, timing and the
  rest of the B1 sign-off were not run on the probe.

With the spare outputs' stubs alone and the base's tie routes kept, the
route stopped on ``DRT-0073`` (no access point) for the B2 pins of two AO22
spares: the tie routes put the V1 of pins A2, B2 and B1 on one M2 track 54
nm apart, which leaves 26 nm between their pads where M2 asks for 31 nm, so
those pins cannot move to different nets with their vias kept. The base must
therefore draw the tie pins' stubs legal as separate nets too.

Taking up and routing again the tie nets of all 133 clusters did not finish.
One route of all of them passed 8 GB in its first iteration. In batches of
12 clusters, the first two routed to 0 violations (173 s, 4.6 GB each), and
the third, which holds the congested cluster 26, stayed at 4 violations for
34 iterations and was stopped. So a base flow with the prewire needs it
before detailed route, where every spare pin gets a stub, or a tie routing
that converges everywhere, and neither has been tried.

The stub stages in the flow
---------------------------

The probe's scripts became two stages of ``flow/stub_flow.sh`` (commit
39bd31e). ``prewire`` runs between the base's ECO route and its final stage
and finds the clusters to prepare by running ``flow/eco_b1.tcl`` on its own
input. ``b1_route`` replaces ``flow/eco_route.tcl`` in B1's make rules. Both
were run on run 13's ECO database (``8_eco.odb``, a copy outside build/) with
the B1 netlist of run 13, at 4 threads, before the clean run of that commit:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - prewire, cluster choice
     - clusters 60, 61 and 84, as in the probe
   * - prewire, stubs
     - 2,256 spare outputs with a stub, 5 without (M2 taken on every place),
       99 tie pins with a stub, 12 tie pins with an M2 port of their own
   * - prewire, tie route
     - 3 nets, 22 then 0 violations, 61 s, peak 2,606 MB; splice PASS, 0 held
       nets differing; 4 min 5 s for the stage
   * - b1_route, edit
     - 20 spares connected, 44 nets to route, on the prewired database
   * - b1_route, route
     - 213 pins from a base V1, 19 M2 ports, 0 without access; 87, 7, 2, 0
       violations, 196 s, peak 4,208 MB
   * - b1_route, checks
     - splice PASS, 0 held nets differing, 19 base nets renamed, eco compare
       0 differ and 0 missing, V1 guard 0 too close, V1 places 304,392 in
       both, 0 added and 0 dropped, check_placement passed

``signoff run signoff/lopperblade.toml --only
routing,antenna,drc,lvs,electrical -j 3`` on the probe's prewired base
(stubs drawn on the final database there, with tie stubs from the batches of
all clusters) passed lvs (7 of 7), electrical (13 of 13) and drc (3 of 3, no
class beyond the 60,090 stock markers on 124 windows); antenna is N/A in the
kit. It failed routing::

    FAIL  routing      5 of 6 items passed, 2688 s
            fail rules/Corner_Spacing/M2: 45 in .../routing/violations.txt:
            _001570_ and spare_55_inv_2_y at 154.060 163.143 um, ...

Every one of the 45 is an M2 corner between a stub and another net's wire,
pin or stub. The stub of ``spare_55_inv_2_y`` ends 12 nm short of a wire of
``_001570_`` in x and 18 nm from it in y: 21.6 nm on the diagonal, which the
stub placement took as legal against the 20 nm of the LEF's CORNERSPACING
rule, but the router's rule check compares each gap with 20 nm on its own.
``flow/stub_shapes.py`` now does the same (commit after 59f6f23), and the
prewire stage takes the chosen clusters' pins first.

To see the change before a clean run, the stage was run on run 13's ECO
database with the old and the new rule, and OpenROAD's ``drt::check_drc`` was
run on a 12 um box around each of the 133 clusters of each result (3 threads):

.. list-table::
   :header-rows: 1

   * - rule
     - spare outputs with a stub
     - markers on a stub in the 133 boxes
   * - diagonal (59f6f23)
     - 2,256 of 2,261
     - 45 Corner Spacing on M2 (51 in all, some boxes overlap)
   * - each gap (fixed)
     - 2,242 of 2,261
     - 0

The other markers in the boxes (415 and 364 in all, for example an M3 end of
line on ``spare_124_flop_16_qn``, an M2 end of line on the untouched tie net
``spare_41_low`` and M4 spacing on ``net10506``) are the same in both
results and lie in the base's own wires, which the sign-off routing check
passed on run 13 without stubs. None of the 19 outputs without a stub belongs
to a spare that B1 takes (0 reported by the stage).

Checks on bad inputs
--------------------

``flow/eco_b1.tcl`` was run once with the base's synthesized netlist in place
of the B1 netlist. It stopped before any edit::

    [ERROR FLW-0090] .../lopperblade/1_synth.v has no register u_packet.u_former.shift_rejected

Run 8
-----

The script was first run on a copy of run 8's final database with the
tie-high version. It chose the same 21 cells and 45 nets as on run 9. The
route took 12 min 53 s (498 s in ``detailed_route``, 79, 1 and 0 violations,
peak 5.4 GB), with 104,977 held nets compared and none differing. Equiv passed
(278 s) and frozen failed on the M1 vias as above. That sign-off run was
stopped before goals and lvs, because it and the next route together went over
our memory budget.

Not run or not checked
----------------------

* Flow timing and sign-off timing of B1, gate simulation of the B1 final
  netlist, the scan shift simulation, DRC, IR drop and the remaining sign-off
  checks.
* The [frozen] table and signoff/lopperblade_b1.toml are unchanged. Its M1
  item fails as described, and so does the M1 XOR.
* The sign-off run peaked at 13.2 GB in the frozen check, over our budget of
  12 GB, and it was run alone for that reason.
