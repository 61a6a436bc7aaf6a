Run 9c: the grid on the macros' own pin rows
============================================

Run 9c repeats run 9 with the grid of commit 1bacec5. It takes run 8's routed
database (8_route.odb of commit 1fc561a, built from a clean checkout) and runs
the stages after detailed route with the scripts of commit 7d97d6a: the ECO
plan from extracted timing, the ECO edit with the grid drawn again, the
held-wire route of the changed nets, the final stage and the GDS. The clock
tree is therefore still run 8's stock tree. Commands, in build/run9c holding a
copy of run 9's build folder::

    make final gds BUILD=build/run9c THREADS=4 -o build/run9c/lopperblade/8_route.odb
    signoff run signoff/lopperblade.toml -D build=build/run9c -j 4 --out build/run9c/signoff/full
    make clock-check scan-shift four-state BUILD=build/run9c
    openroad -python -exit scripts/check_floorplan.py build/run9c/lopperblade/9_final.odb

Grid
----

Run 9 left out every macro stack within 0.12 um of an M8 strap (33,752
shapes), because an M8 strap on its rail crossed the macros' M4 pin rows at
any offset. The other net's stacks then shorted or crowded it, and its own
net's stacks left notches. That halved the paths from the macros' pins to M9
and raised the drop at the macros to 3.24% and 5.04% (runs/ir-9.rst).

The macros' supply pins are rows of M4, 0.096 um wide, VSS and VDD
alternating every 0.384 um. Over a macro each M8 strap now runs on the row of
its own net nearest to its rail. That row's stacks lie inside the 0.288 um
strap, and the other net's rows keep 0.22 um from it. The strap steps from its
rail to that row, and back, 0.55 um out in the halo through a connector as
wide as the strap, so the M8 straps still join the M9 straps above a macro to
those beside it. Where macros stand side by side (four pairs, 10 to 20 nm
apart) the strap runs across both on one row when their rows line up, and
otherwise ends 0.1 um short of the gap.

``grid:`` lines of the ECO edit::

    grid: 86 M9 straps, 86 widened
    grid: 554 M8 pieces on macro pin rows, 845 steps, 0 macro stack shapes removed by the M8 straps, 516 V8 joins off the rail stacks

Before the routed run we checked the grid alone on the floorplan, with
scripts outside the repository: a VDD to VSS overlap search on every supply
layer, and the deck's non-stock M8 and V8 rules (M8.S.1, S.2, S.4, S.5, L.1,
V8.S.1-2, V8.W.1) run with KLayout on the supply shapes. An earlier version
of the steps failed both (connectors of the two nets crossing where a strap
jumped 0.74 um, and 249 and then 18 gaps of 10 to 20 nm between pieces over
the macro pairs). The version committed passes both. The static IR estimate
on run 9's final database, drawn with this grid, gave 2.18% on VDD and 2.33%
on VSS. A version without the steps (pieces over the macros standing alone)
gave 3.15% on VDD, since the worst path to u_buffer_a runs 14 um along M8.

ECO
---

The plan is run 9's: one slew buffer and 46 hold cells at 44 + 2 endpoints,
47 cells placed, 92 nets to route. The route at 4 threads::

    eco hold: 92 changed nets, 104877 held nets as special wires, ...
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    eco route: 0 violations, 764 s, peak 7491 MB
    held nets compared    104957
    held nets differing   0

The final stage's extracted timing is run 9's: setup +41.8 ps at ss, hold
+7.5 ps at ss and +4.1 ps at ff on ``clk_core``.

Sign-off
--------

The first sign-off run (``--out build/run9c/signoff/full``, 91 min at ``-j 4``
beside other runs)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  design       14 of 14 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 137 s
    PASS  placement    4 of 4 items passed, 213 s
    PASS  crossings    5 of 5 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 312 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  grid         7 of 7 items passed, 842 s
    PASS  power        4 of 4 items passed, 1071 s
    PASS  electrical   13 of 13 items passed, 1994 s
    PASS  parasitics   3 of 3 items passed, 2004 s
    PASS  corners      11 of 11 items passed, 2012 s
    PASS  slack        42 of 42 items passed, 2013 s
    PASS  gatesim      24 of 24 items passed, 2107 s
    PASS  exceptions   3 of 3 items passed, 2699 s
    PASS  constrained  19 of 19 items passed, 2702 s
    PASS  clocks       16 of 16 items passed, 2702 s
    PASS  sdc          23 of 23 items passed, 2703 s
    PASS  macros       19 of 19 items passed, 2797 s
    FAIL  ir           2 of 4 items passed, 2966 s
            fail pending/drop/VDD: nothing fails under the pending row lopperblade:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row lopperblade:ir:drop/VSS: remove the row
    PASS  routing      6 of 6 items passed, 4594 s
    PASS  drc          3 of 3 items passed, 5182 s
    PASS  mutants      2 of 2 items passed, 5196 s
    PASS  rtl          7 of 7 items passed, 5436 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL lopperblade (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt,...

Every check passed the design. The ir check failed only on its two pending
rows, which were written for run 9's drop and had nothing left under them, so
the rows were removed (commit 3e2e849). A second full run on the same
database with the rows gone, ``--record`` and ``--out
build/run9c/signoff/full2``:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  design       14 of 14 items passed, 92 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  placement    4 of 4 items passed, 247 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  crossings    5 of 5 items passed, 342 s
    PASS  grid         7 of 7 items passed, 894 s
    PASS  lvs          7 of 7 items passed, 895 s
    PASS  power        4 of 4 items passed, 1829 s
    PASS  gatesim      24 of 24 items passed, 2134 s
    PASS  electrical   13 of 13 items passed, 2185 s
    PASS  parasitics   3 of 3 items passed, 2188 s
    PASS  slack        42 of 42 items passed, 2193 s
    PASS  corners      11 of 11 items passed, 2193 s
    PASS  ir           2 of 2 items passed, 2424 s
    PASS  exceptions   3 of 3 items passed, 2764 s
    PASS  constrained  19 of 19 items passed, 2764 s
    PASS  clocks       16 of 16 items passed, 2765 s
    PASS  sdc          23 of 23 items passed, 2765 s
    PASS  macros       19 of 19 items passed, 2994 s
    PASS  routing      6 of 6 items passed, 4335 s
    PASS  mutants      2 of 2 items passed, 4491 s
    PASS  drc          3 of 3 items passed, 4922 s
    PASS  rtl          7 of 7 items passed, 5089 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lopperblade: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This run is signed off: SIGNOFF PASS, 28 checks passed, in 86 min at ``-j 4``
beside the B1 sign-off. Its ``--record`` wrote runs/signoff.csv (hold
+4.1 ps, power 94.34 mW, 633,787 um of wire). The database is not one that a
clean ``make signoff`` at the head builds, since its placement, tree and route
are run 8's (run 10 is that build).


IR drop
-------

.. list-table::
   :header-rows: 1

   * - rail
     - run 8
     - run 9a
     - run 9
     - run 9c
   * - VDD
     - 8.45%
     - 1.83%
     - 3.24%
     - 2.03% (14.2 mV at u_ingest.u_buffer_a, 6.34, 22.56 um)
   * - VSS
     - 10.29%
     - 2.22%
     - 5.04%
     - 2.26% (15.8 mV at u_registration.u_reference, 35.25, 11.81 um)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check``
     - FAIL, as in run 9 (the stock tree): clk_core insertion 394.9 / 304.9 /
       257.4 ps and skew 113.6 / 90.4 / 78.9 ps at ss / tt / ff in both modes
   * - ``make scan-shift``
     - PASS, 8 chains of 18,758 flops, 19,412 bits out (165 s)
   * - ``make four-state``
     - PASS
   * - scripts/check_floorplan.py
     - 9 of 9 (54.0%, 1.600:1, spares 2.50% of 106,359 instances within
       17.4 um)

Not checked here: the clock trees by design, which run 9c does not contain
(run 10 builds them), and DRC on the 496 windows that the deck's sampling
left out.
