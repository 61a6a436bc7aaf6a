Run 15: slot names kept, spare stubs in the base, B1 from the stubs
====================================================================

Run 15 is the first clean run with three changes to the flow:

* Synthesis turns register arrays into one register per word before the
  generic passes (``memory_share -nowiden``, ``memory_collect``,
  ``memory_map``), so the delay lines' slots keep their RTL names and the
  [[retimed]] list of run 13 is gone (commit ac7fa3d).
* The base draws a V1 and an M2 stub on every free spare output and on the
  tie pins of the clusters that B1 takes, between the ECO route and the final
  stage (``flow/stub_flow.sh prewire``), and B1 is routed from the base's V1
  places as M2 pins (``flow/stub_flow.sh b1_route``) in place of
  ``flow/eco_route.tcl`` (commits 39bd31e and 59f6f23, which also empties
  signoff/pending).
* The stubs keep the router's M2 corner gap on each axis (commit 16a04cd).

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` ran on a clone
of commit 59f6f23 with an empty ``build/`` from 22:02. During detailed route
the clone was moved to commit 16a04cd, which changes no file that the stages
up to the ECO route read (``flow/prewire.py``, ``flow/stub_shapes.py`` and
``flow/stub_flow.sh``, a line of ``make ci``, tests and documents), so every
stage from the prewire on ran at 16a04cd and the build is that of a clean run
of 16a04cd. The run took 230 min 35 s, reached the GDS after 2 h 20 min and
ended with the base and B1 branches failed. The checks branch passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 98,667 cells (run 13: 98,427), 18,500 registers; cell area
       28,492.8 um2 against 28,467.5
   * - floorplan
     - 708 rows, die 310.176 x 193.860 um (60,131 um2); run 13 had 707 rows
   * - clock trees
     - leaf crossings 11,697 before the reorder and 1,326 after, 1,860 hold
       cells; setup +0.4 ps on the estimate (path delay group)
   * - global route
     - 184 hold cells
   * - detailed route
     - 65 min 49 s, 26,915, 3,214, 1,735, 39 and 0 violations, peak 39.9 GB
   * - ECO
     - 7 cells, 12 nets in 131 s, 0 violations; the V1 guard routed 2 nets
       again (52 s), then found none
   * - prewire
     - clusters 51, 61 and 83 (run 13 took 60, 61 and 84); 2,250 of 2,261
       spare outputs with a stub, 99 tie pins with a stub, 0 of the B1
       spares' outputs bare; tie route 0 violations in 48 s, splice PASS
   * - final
     - setup +47.2 ps at ss, hold +4.3 ps (ff)

Base sign-off
-------------

::

    FAIL  rtl          5 of 6 items passed, 2322 s
            fail registers: 2 of 18752 registers' next states differ from the RTL: u_packet.u_former.fifo_word[60], u_packet.u_former.fifo_word[61]
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 60131 (at most 60000)
    SIGNOFF FAIL lopperblade (not signed off): 25 passed; failed: rtl, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +47.2 ps (ss, func), hold +25.7 / +15.6 /
+4.3 ps at ss / tt / ff, IR drop 2.04% VDD and 2.29% VSS, DRC 0 beyond 58,786
stock markers on 128 of 640 windows, LVS 0 shorts, routing 6 of 6 (the stubs
pass the router's rules), power 100.1 mW, 100,727 instances, wire 659,405 um.

* **rtl.** The check's note names the cause: ``drift_word[60]`` and
  ``[61]`` of the packet former have no partner. Bits 63:60 of that register
  only ever load 4'd3 and have no reset, so synthesis ties bits 60 and 61 to
  1 and keeps no register (run 13's netlist has none either; there the two
  were among the 1,026 unpartnered bits, with the slots). The slots
  themselves now match by name. Commit 649b536 lists the two bits under
  [[retimed]]. ``signoff run signoff/lopperblade.toml -D build=<run 15>
  --only rtl -j 4`` then passes (500 s)::

      PASS  rtl          7 of 7 items passed, 500 s
              note: not a full proof: 360 of 57461 compare points rest on 20000 random cycles (g_lag[0].u_lag.product_low[0][10], ...)

* **goals.** The memory passes grow the synthesized area by 0.09%, and the
  floorplan's row count rounded up from 707.6 to 708, which puts the die 131
  um2 over its frozen 60,000. Commit 649b536 rounds the row count down; the
  floorplan stage of that commit on run 15's netlist gives 707 rows and a die
  of 309.744 x 193.590 um (59,963 um2), utilization 54.1% with grown cells.
  No layout has been built with it yet.

B1
--

The edit connected 20 spares in clusters 51, 61 and 83 and 44 nets. The route
from the stubs drew no V1: 214 pins from a base V1, 18 M2 ports, 0 violations
in 147 s, 0 held nets differing, V1 places 305,299 in both with 0 added and 0
dropped. Its sign-off::

    PASS  frozen       8 of 8 items passed, 499 s
    FAIL  drc          3 of 4 items passed, 3484 s
            fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (237.12, 86.73) in lopperblade, (236.45, 86.81) in lopperblade; stock blocks have none
    FAIL  routing      5 of 8 items passed, 3967 s
            fail rules/Corner_Spacing/M2: 4 ...: _082502_ and frame_decided at 236.453 86.805 um, ...
            fail rules/Lef58EolKeepOut/M2: 3 ...: latched_lag_y[2] at 171.450 90.018 um, ...
            fail rules/Min_Area/M2: 1 ...: latched_lag_y[2] at 171.475 90.027 um
    FAIL  goals        6 of 7 items passed, 0 s
            fail die_area_um2: 60131 (at most 60000)
    SIGNOFF FAIL lopperblade-b1 (not signed off): 25 passed; failed: routing, drc, goals

Every [frozen] item passes, layer/M1 with it, and the XOR through M1 is clean
for the first time::

    XOR PASS: 19 layers through M1 equal

The rtl check passed on B1 (54 of 57,325 points on random runs), and so did
equivalence, lvs, the cell goals (0 added, removed, moved, resized; 63 nets
routed again) and ``make b1-views``.

The routing and drc markers all lie on the used spares' former tie pins. The
route's prepare step took each such pin's stub from the base tie net's M2
within 36 nm of its V1, which includes pieces of the tie route. Where the B1
route did not reuse those pieces, a stub ends 4 to 7 nm from another net's
shape in x and 18 nm in y, for example ``spare_83_low``'s stub ending at x
237.123 um beside a V2 pad of ``net7635`` at 237.127, and the two former tie
stubs of ``frame_decided`` and ``_082502_``, which the tie route had joined.
Commit 649b536 takes each tie pin's stub as the prewire stage drew it
(``8_prewire/pins.json``), which was placed legal against its neighbours as
a separate net. On a copy of run 15's B1 edit, the route with that change
took 99 stubs from the table and again gave 0 violations, 0 held nets
differing and 0 V1 places added or dropped (7 min 13 s). The final stage and
the GDS of that copy were made with the make rules of 649b536, and
``signoff run signoff/lopperblade_b1.toml -D build=<copy> --only
routing,drc,frozen,equiv,lvs -j 8`` (28 min) gives::

    PASS  equiv        6 of 6 items passed, 164 s
    PASS  frozen       8 of 8 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 507 s
    PASS  drc          3 of 3 items passed, 1530 s
    FAIL  routing      5 of 8 items passed, 1697 s
            fail rules/Corner_Spacing/M2: 1 ...: _082502_ and inst:u_resampler.valid_frame$_SDFFE_PP0P_ at 170.899 93.825 um
            fail rules/Lef58EolKeepOut/M2: 3 ...: latched_lag_y[2] at 171.450 90.018 um, ... 90.027 um, ... 90.036 um
            fail rules/Min_Area/M2: 1 ...: latched_lag_y[2] at 171.475 90.027 um

The M2.S.6 markers and the three router markers at the former tie pins are
gone, and the XOR through M1 against run 15's base still passes (19 layers
equal). Five router markers remain at two pins that are not tie pins, where
the stub is still grown along the base net's own M2: the QN pin of
``u_resampler.valid_frame`` (net ``_082502_``, a corner to an M2 shape of
the flop itself) and a pin of ``latched_lag_y[2]`` (a piece under the M2 minimum
area with its end-of-line keepouts). A look at the two places in the copy's
B1 database and run 15's base:

* ``latched_lag_y[2]`` has two V1 of its own on one M2 track 54 nm apart,
  joined by one base wire (170.766 to 171.486 um). The prepare step cut the
  two stubs 18 nm apart, as it does for two pins of one net so that the
  router does not stop on a connectivity error, and the right-hand piece
  (171.459 to 171.491 um, 32 nm long) is under the M2 minimum area, with the
  gap's ends as end-of-line edges.
* ``_082502_``'s stub on the flop's QN pin was cut at 36 nm from its V1
  (170.901 um), where the base wire ran on to 170.460 um, and the new end
  stands 4 nm in x and 18 nm in y from a corner of an M2 shape of the flop
  itself (the router names the instance).

Both ends are new edges that the base did not have, so a fix keeps the base's
wire between two same-net pins on a track and ends a cut stub only where the
base wire had a legal end. Neither was tried in this session.

Project checks
--------------

The checks branch passed:

* ``make clock-check``: clk_core 279.4 / 227.6 / 203.0 ps insertion and
  60.0 / 51.7 / 50.0 ps skew at ss / tt / ff, clk_fabric 139.4 / 115.6 /
  104.5 ps and 9.7 / 9.1 / 9.3 ps, the same in both modes
* ``make scan-shift``::

      SCAN SHIFT PASS: 8 chains of lopperblade, 18758 flops, 19412 bits out, 8 state snapshots per clock (172 s, 8 s of it to parse and compile)

* four-state, scripts/check_floorplan.py (9 of 9, utilization 53.5%, spares
  2.64% within 18.0 um, SLVT 1.3%) and ``make views-check``; ``make
  b1-views`` passed in the B1 branch

``make ci`` (``.ci/run``, empty HOME, clean clone of 16a04cd, THREADS=4 beside
this run's detailed route) passed in 16 min 28 s, with the new accept flag
proof.

Not run or not checked
----------------------

* No layout has been built with commit 649b536; the base and B1 need one more
  make signoff, and B1 still has the five router markers above.
* The spare-cell maps were written from this run's databases, B1's with the
  tie stubs grown along the tie route.
