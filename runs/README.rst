Runs
====

Each run that decided something has a record in this folder. Timing is at SS
with ideal clocks until the clock tree exists, and at the worst corner after. Overflow is the global router's
where a global route finished, else the placer's routability estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, 6 to 8 channels
     - 66ebcaf
     - synthesis
     -
     -
     -
     -
     -
     - 13,740 at 6 channels
     - synthesis-size.rst
   * - run 1
     - 95bcad9
     - detailed placement
     - -46.7
     - -200.5
     - +16.7
     - 0.29% of tiles (placer)
     - not run
     - 15,141
     - placed-1.rst
   * - run 2
     - b570e4b
     - detailed placement, global route
     - -45.7
     - -153.9
     - +21.1
     - 0
     - not run
     - 15,223
     - placed-2.rst
   * - run 3
     - 059b645
     - detailed placement, global route
     - +48.2
     - 0
     - +18.6
     - 0
     - not run
     - 15,209
     - placed-3.rst
   * - run 4
     - 7e2f120
     - clock tree, global route; detailed route stopped in iteration 3
     - +5.8
     - 0
     - +9.9
     - 0
     - 11,488 router violations after iteration 2
     - 16,367 (31,459 with the macros)
     - clock-tree-4.rst, route-4.rst
   * - run 5
     - 1b7ed87
     - clock tree, global route
     - +2.3
     - 0
     - +9.9
     - 0
     - not run
     - 16,352 (31,444 with the macros)
     - clock-tree-5.rst
   * - run 6
     - 040021d
     - global route of run 5's trees with the new layer adjustments; detailed route stopped at 60% of iteration 0
     - +3.4
     - 0
     - +9.9
     - 0
     - 15,207 router violations at 60% of iteration 0
     -
     - route-4.rst
   * - clock tree trials A to H2
     - 1fc561a to 81dd0c7
     - clock tree on run 6's placement
     - +3.9 to +39.0 (tree stage)
     -
     - +9.3 to +15.7
     -
     - not run
     -
     - clock-tree-trials.rst
   * - run 8
     - 1fc561a
     - make signoff from a clean clone: every stage, GDS, signoff run, project checks
     - 0 or better at every corner (sign-off)
     - 0
     - -6.6 at ff, -0.2 at ss (sign-off, 5 endpoints)
     - 0
     - router: 0; deck: M5.W.3 (12), M7.W.2 (150)
     - 31,458 with the macros
     - route-8.rst
   * - ECO route demonstration
     - 1e0a234
     - held-wire route of 60 changed nets on a copy of run 8's routed database
     - +41.8 (flow)
     -
     - +3.3 at ff (flow)
     -
     - router: 0
     -
     - eco-route.rst
   * - IR trials A to I
     - 2c60140
     - grid drawn again on run 8's final database, own static analysis
     -
     -
     -
     -
     -
     -
     - ir-9.rst
   * - clock trials T0 to T3
     - c51e4e2
     - tree stage and global route on run 8's placement
     - +0.2 at global route (T3)
     -
     - 541 hold cells at global route (T3)
     - 0
     - not run
     -
     - clock-tree-trials.rst
   * - run 9a
     - 918d704
     - run 8's routed database, ECO stages, final, GDS, signoff run
     - +41.8 (sign-off)
     - 0
     - passes (sign-off)
     - 0
     - router: 0; deck: M8.L.1, M8.S.1, M9.S.1, V8.S.1-2, V8.W.1; LVS: one VDD to VSS short
     - 31,461 with the macros
     - route-9.rst
   * - run 9
     - d2121fe
     - as run 9a with the grid fixed, signoff run and project checks
     - +41.8 (sign-off)
     - 0
     - passes (sign-off)
     - 0
     - router: 0; deck: passes
     - 31,461 with the macros
     - route-9.rst
   * - run 9c
     - 7d97d6a
     - run 8's routed database, ECO stages with the grid of 1bacec5, final, GDS, signoff run, project checks
     - +41.8 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - router: 0; deck: passes; IR 2.03% / 2.26%
     - 31,461 with the macros
     - route-9c.rst
   * - run 10
     - 7d97d6a
     - clean make signoff; global route (detailed route ended by the kernel, memory)
     - +11.4 at global route
     - 0
     - +14.9 at global route
     - 0
     - not run
     - 30,306 with the macros, at placement
     - route-10.rst
   * - run 11
     - 7d97d6a to global route, 46f358b route, 26cb559 after
     - run 10 carried on by make signoff: detailed route, ECO, final, GDS, both sign-off runs, project checks, views
     - +42.9 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - router: 0; deck: 1 V1.S.2 marker; IR 2.04% / 2.29%
     - 31,768 with the macros
     - route-11.rst
   * - run 12
     - run 11's stages to detailed route, b422df0 after (6532531 for the second sign-off runs)
     - run 11 carried on by make signoff: ECO with net names and the V1 guard, final, GDS, sign-off, project checks, views; both sign-off runs again
     - +42.9 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - router: 0; deck: 0 beyond stock classes; IR 2.04% / 2.29%; base SIGNOFF PASS
     - 31,767 with the macros
     - route-12.rst
   * - run 13
     - eba8fee (10e0b9c for the second sign-off run)
     - clean clone to GDS by make signoff, chains reordered by clock leaf in the tree stage; base sign-off again after the [[retimed]] list
     - +41.6 (sign-off)
     - 0
     - +4.4 (sign-off)
     - 0
     - router: 0; deck: 0 beyond stock classes; IR 2.04% / 2.29%; base SIGNOFF PASS
     - 31,020 with the macros
     - route-13.rst
   * - run 15
     - 59f6f23, moved to 16a04cd before the prewire stage
     - clean clone to GDS by make signoff, slot names kept in synthesis, spare stubs in the base, B1 from the stubs; base SIGNOFF FAIL (rtl on two tied drift_word bits, die 60,131 um2), B1 SIGNOFF FAIL (8 router markers and 2 M2.S.6 at its tie stubs, die), B1 frozen and XOR through M1 pass
     - +47.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - router: 0 in the base; deck: 0 beyond stock classes in the base; IR 2.04% / 2.29%
     - 31,060 with the macros
     - route-15.rst
   * - run 16
     - 5427e52, moved to fbada9c during detailed route and to 5c265e1 before the prewire (make started again there)
     - clean clone to GDS by make signoff with rows rounded down, the two tied drift_word bits under [[retimed]], B1 tie stubs as drawn and B1 stub ends kept clear; base SIGNOFF PASS (27 passed), B1 SIGNOFF PASS (28 passed), B1 frozen 8/8 and XOR through M1 pass
     - +30.3 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - router: 0 in both; deck: 0 beyond stock classes in both; IR 2.23% / 2.28%
     - 31,087 with the macros
     - route-16.rst
   * - run 17
     - 0f550a3
     - one make signoff on a clean clone to GDS and both revisions' sign-off with the release bars; every database equal to run 16's; base SIGNOFF PASS (29 passed), B1 SIGNOFF PASS (30 passed), lock and record included; B1 frozen 8/8 and XOR through M1 pass
     - +30.3 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - router: 0 in both; deck: 0 beyond stock classes in both; IR 2.23% / 2.28%
     - 31,087 with the macros
     - route-17.rst
   * - run 18
     - ebe9899 to detailed route (synthesis kept from 9a77877, same RTL); 8628820 from the ECO route on
     - the base and B1 with the fixes of P1 to P5, outline frozen at 707 rows, to GDS and sign-off; base SIGNOFF PASS (29) and B1 SIGNOFF PASS (30) with the release bars; four-state fails on scan_out
     - +23.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - router: 0 in both; deck: 0 beyond stock classes in both; IR 2.16% / 2.26%
     - 16,259.3; 31,352 with the macros
     - route-18.rst
   * - function L8
     - 164464b
     - the eight-channel derivative's lock, design, bench, coverage and mutants (make l8-function)
     -
     -
     -
     -
     -
     -
     - function-l8.rst
   * - function L8, fixed RTL
     - 8628820
     - the derivative's lock, design, bench 16 of 16, coverage 100% and mutants 30/30, 19/20 on the RTL with the fixes of P1 to P5
     -
     -
     -
     -
     -
     -
     - function-l8.rst
   * - run L8-1
     - 71cd4ae to the head (flow unchanged)
     - the eight-channel derivative's first pass: 14 macros, 68,082 um2 die; detailed route and beyond as recorded
     - +2.7 at global route
     - 0
     - +10.0 at global route (ff)
     - 0
     - see record
     - 17,995.7 grown estimate; 35,543 with the macros at global route
     - l8-1.rst
   * - run L8-2
     - ebe9899
     - the derivative with the fixes of P1 to P5 to global route, outline held at 754 rows
     - +0.4 at global route
     - 0
     - +9.6 at global route (ff)
     - 0
     - not run
     - 15,376.0 at synthesis; 35,933 with the macros at global route
     - l8-2.rst
   * - run L8-3
     - 79914af to the grid, 5297ec9 from global placement on
     - the derivative with the fixes of P1 to P5 and the chain end flops, from an empty build folder to GDS and sign-off; four-state passes on the final netlist; SIGNOFF FAIL, 26 passed; clocks (end flop clock slew) and ir (an obsolete pending row) failed
     - +40.9 (final stage, ss)
     - 0
     - +4.5 (final stage, ff)
     - 0
     - router: 0; deck: 0 beyond stock classes; IR 2.25%
     - 15,376.0 at synthesis
     - l8-3.rst
   * - run 19, to global route
     - 5297ec9
     - the base with the chain end flops beside run L8-3, to global route; four-state passes on the global-route netlist
     - +0.7 at global route
     -
     - +10.0 at global route (ff)
     - 0
     - not run
     -
     - l8-3.rst
   * - run 20
     - c1ee1db, from an empty build folder
     - the base and B1 with the chain end flops, to GDS; four-state passes on both final netlists; clock, scan shift and floorplan checks pass; sign-off SIGNOFF PASS base (28) and B1 (29), record runs; then make signoff with the release bars at 9662e08 on the same databases: SIGNOFF PASS base (29) and B1 (30), lock and record included, XOR through M1 passes
     - +37.8 (final stage, ss)
     - 0
     - +4.1 (final stage, ff)
     - 0
     - router: 0 in both; deck passes in both
     - 31,564 with the macros (final stage)
     - route-20.rst
   * - scan reorder trial
     - 26cb559
     - run 10's tree stage, hold repair again with the chains by clock leaf
     - +30.7 at the tree
     -
     - +9.9 at the tree
     -
     -
     -
     - scan-reorder-trial.rst
