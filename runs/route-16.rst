Run 16: the fixes of run 15 in one build, B1 stubs with clear ends
===================================================================

Run 16 builds the fixes that run 15 left checked only piecewise:

* The floorplan rounds its row count down, so the die stays within its
  frozen 60,000 um2, and ``drift_word[60]`` and ``[61]``, which synthesis
  ties to 1, are listed under [[retimed]] (commit 649b536).
* B1 takes each former tie pin's stub as the prewire drew it (649b536).
* B1's other stubs keep the base's ends or clear ones (commit fbada9c,
  ``flow/stub_b1.py``, ``flow/b1_route.sh``): pins of one net on one base
  wire keep that wire whole, and a new stub end that is not clear of its
  neighbours grows along the base wire.
* The prewire reaches a tie pin that has no legal stub place with a router
  V1, checked by the V1 guard (commit 5c265e1).

How it ran
----------

``make signoff THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` ran on a clone
of commit 5427e52 with an empty ``build/`` from 02:53 (UTC, 27 December).
During detailed route the clone was moved to fbada9c, which adds B1's stub
files and changes eco/b1.mk and doc/b1.rst only, so no stage of the base
read a changed file. At 05:38 the prewire stage stopped: the stage found no
legal stub place for the tie pin ``spare_61_mux2_12/A2`` (the floorplan of
707 rows moves every cell against run 15), the scratch route reached the pin
with a V1 of its own, and the splice, which allows no router V1, failed.
Commit 5c265e1 lets the prewire's splice keep a router V1 on a pin that has
no stub, and nowhere else, and runs the V1 guard after it. The clone was
moved to 5c265e1 and ``make signoff`` started again with the same arguments
at 05:40; make redid the prewire and every stage after it, and none before
(their stamps held). Every figure below comes from that build, which is the
build of a clean run of 5c265e1 for the stages up to the ECO route and a
build at 5c265e1 from the prewire on.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - the same netlist as run 15, byte for byte (cell area 28,492.8 um2)
   * - floorplan
     - 707 rows, die 309.744 x 193.590 um (59,963 um2)
   * - clock trees
     - leaf crossings 11,739 before the reorder and 1,371 after, 1,925
       hold cells
   * - global route
     - 246 hold cells
   * - detailed route
     - 79 min 46 s (beside other jobs), 15,210, 2,028, 1,202, 26, 1, 1 and 0
       violations, peak 39.5 GB
   * - ECO
     - 10 cells (4 slew buffers, 6 hold cells), 19 nets in 242 s, 0
       violations; the V1 guard routed 1 net again (44 s), then found none
   * - prewire
     - clusters 51, 61 and 83; 2,240 of 2,261 spare outputs with a stub, 98
       of 99 tie pins with a stub and 1 reached by a router V1 (175.797
       87.831 um), 0 of the B1 spares' outputs bare; tie route 0 violations
       in 52 s, splice PASS, V1 guard 0 too close
   * - final
     - no negative setup slack, hold +4.6 ps worst (the stage's own report)

Base sign-off
-------------

::

    SIGNOFF PASS lopperblade: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in the run's clone, which has no copy of the locked
limits beside it; ``signoff lock`` passes in the checkout, and the release
run below checks it. Figures of the run:

* setup +30.3 ps (ss, func; a multiplier stage of ``u_registration``),
  +223.2 ps at tt and +307.9 ps at ff; shift mode +434.9 ps at ss
* hold +16.0 / +11.5 / +4.6 ps at ss / tt / ff, both modes
* static IR drop 2.23% on VDD and 2.28% on VSS (limit 3%)
* DRC 3 of 3 (the deck on 124 of the die's 620 windows; 59,959 markers in 21
  rules that stock blocks break too), LVS 7 of 7, routing 6 of 6 (0
  violations, 0 opens, 0 shorts)
* rtl 7 of 7 (50 of 57,317 compare points on random runs), equivalence,
  bench 16 of 16, coverage, mutants (survivor 102 of the control draw, as
  before), gate-level simulation 24 of 24
* power 100.3 mW (workload, func, tt), 101,018 instances, wire 666,723 um
* goals 3 of 3: die 59,963 um2 against at most 60,000, the bench's frame
  period 512 and latency 241 cycles

Project checks
--------------

The checks branch passed:

* ``make clock-check``: clk_core 285.9 / 235.4 / 211.4 ps insertion and
  63.5 / 57.3 / 56.5 ps skew at ss / tt / ff, clk_fabric 144.0 / 120.0 /
  108.4 ps and 12.1 / 11.7 / 11.8 ps, the same in both modes (limits 350 and
  80 ps)
* ``make scan-shift``: 8 chains, 18,758 flops, 19,412 bits out
* four-state, and scripts/check_floorplan.py 9 of 9 (utilization 53.7%,
  aspect 1.600:1, spares 2.63% of 101,018 instances within 17.8 um, SLVT
  1.3%)
* ``make views-check``: the views read back by a small top level, SDC alone
  in both modes, top floorplan and timing at ss, tt and ff

B1
--

The edit connected 20 spares in clusters 51, 61 and 83 and 44 nets. The route
from the stubs (``flow/b1_route.sh``) took 98 tie stubs as the prewire drew
them, kept 3 base wires whole for pins of one net on one track
(``latched_lag_x[5]``, ``latched_lag_y[2]`` and ``[3]``, 3 pins left out of
the scratch route and drawn back by the splice), grew 1 stub end to a clear
place (``net7637`` at ``_118794_/C2``, 19 nm) and left no end unclear. It
reached 196 pins from a base V1 and 19 M2 ports, with 0 violations in 172 s,
0 held nets differing, 0 V1 guard findings and V1 places 305,867 in both
revisions (0 added, 0 dropped). Its sign-off::

    SIGNOFF PASS lopperblade-b1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

* [frozen] 8 of 8, each with 0 changes: ports, placement, base layers, clock
  tree, pins, pin order, outline, layer/M1
* goals 7 of 7: 0 cells added, removed, moved or resized, die 59,963 um2,
  frame period 512 and latency 241 cycles; 63 nets routed again (the 44 and
  the tie nets)
* setup +30.3 ps (ss), hold +16.2 / +11.9 / +4.6 ps at ss / tt / ff, IR drop
  2.23% and 2.28%, power 100.3 mW
* DRC 3 of 3, routing 6 of 6 (0 violations), LVS 7 of 7, equivalence with
  the B1 RTL, rtl 7 of 7 (53 of 57,320 points on random runs), bench,
  coverage, mutants 30 of 30 and 19 of 20 (survivor 102, as in the base)

The XOR through M1 against the base and ``make b1-views`` ran in the B1
branch after the sign-off and passed::

    XOR PASS: 19 layers through M1 equal

B1's views read back as the base's did: SDC ALONE PASS in both modes, TOP
FLOORPLAN PASS, TOP TIMING PASS at ss, tt and ff (clk_core 205.6 to 276.2 ps
at ss in the model, the same as the base's). make ended with::

    SIGNOFF BRANCHES PASSED: signoff-base signoff-checks signoff-b1

The second make invocation took 2 h 12 min (05:40 to 07:52), the whole run
4 h 59 min with the stop at the prewire.

An earlier trial of the stub rules on a copy of run 15's B1 edit (make rules
of fbada9c, THREADS=4) kept 4 wires whole and grew 7 stubs; ``signoff run
signoff/lopperblade_b1.toml --only routing,drc`` on that copy's build passed
routing 6 of 6, where the same check had found the five markers of run 15.
Its drc result was lost when the out-of-memory killer stopped the check
beside this run's detailed route.

Release runs
------------

A first ``signoff run --release`` on the base, started beside the sign-off
branches, was stopped by the out-of-memory killer (which took the run's own
process, set to be taken first) at 06:24. Both release runs were started
again from the checkout, which holds the locked limits, on this run's build
(``signoff run signoff/<name>.toml -D build=<run 16> -j 3 --release``), the
base at 07:30 (98 min) and B1 at 07:40 (about 100 min)::

    SIGNOFF FAIL lopperblade (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lopperblade-b1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but record passes in both, lock included, with the same setup
(+30.3 ps), hold (+4.6 ps), IR (2.28% worst rail), DRC, routing and LVS
results as the make sign-off. Record fails on three figures::

    fail excepted_endpoints: 600, recorded as 39912 (within 0.02)
    fail exceptions: 10, recorded as 11 (within 0.02)
    fail timed_endpoints: 79370, recorded as 99026 (within 1.98e+03)

The cause is in the Makefile, not in the build: it exports
``SCAN_ENABLE_FREE=1`` for the flow stages, and make's ``signoff run``
inherited it, so constraints/func.sdc took its flow branch in sign-off
(scan_en free, with a set_max_delay of one core period and no hold check)
instead of the case analysis to 0 that its comment gives for sign-off. The
release runs, started from a shell without the variable, held scan_en at 0
in func mode, which removes the scan_en exceptions and the scan enable pins'
endpoints. The timing checks pass both ways. Commit b06da04 runs the sign-off
command from make through ``env -u SCAN_ENABLE_FREE``, so that make's
sign-off and a run from a shell read the same constraints. The three
figures of both revisions were then recorded again from this run's build in
the checkout (``signoff run signoff/<name>.toml -D build=<run 16> --only
exceptions,constrained --record -j 4``, 20 and 19 min): exceptions and
constrained pass, 79,370 (B1 79,372) timed endpoints, 10 exceptions, 600
excepted endpoints, now in runs/signoff.csv. The release runs were not
repeated in this session.

Not run or not checked
----------------------

* The run is not a single make invocation on one checkout: its clone moved
  from 5427e52 to fbada9c during detailed route and to 5c265e1 before make
  was started again at the prewire. No file read by a stage before the
  prewire differs between 5427e52 and 5c265e1 (``git diff --stat`` lists
  eco/b1.mk, flow/b1_route.sh, flow/stub_b1.py, flow/stub_flow.sh,
  flow/stub_route.py, README.md, doc/b1.rst and runs/route-15.rst), and make
  redid no such stage, but no single make signoff from a clean checkout of
  5c265e1 has been run.
* The run's lock check is not applicable in its clone; ``signoff lock`` and
  the release runs' lock item pass in the checkout.
* The tie pins of the 130 clusters that B1 does not take keep the base's tie
  routes (doc/b1.rst).
