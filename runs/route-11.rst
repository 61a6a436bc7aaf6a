Run 11: make signoff at commit 26cb559, the designed clock tree routed
=====================================================================

Run 11 is run 10 carried on. Run 10 (``make signoff THREADS=8`` on a clean
clone of commit 7d97d6a, runs/route-10.rst) built every stage through global
route and stopped in detailed route. None of the inputs of those stages
changed since (``git diff 7d97d6a`` touches only the final stage, the
views, the B1 rules, scripts and records), and make redoes a stage only when
the hash of its inputs changes, so its stages are the ones a clean checkout
of the head builds. In the same clone:

* 02:50 to 04:50, commit 46f358b: ``make route THREADS=8``, alone on the
  machine but for small jobs with the OOM score raised;
* from 05:03, commit 26cb559: ``make signoff THREADS=8 SIGNOFF_JOBS=5
  SIGNOFF_ARGS=--record``, which found every stage through detailed route up
  to date and ran the ECO stages, the final stage, the GDS and the three
  sign-off branches. It ended after 145 min 52 s with ``SIGNOFF BRANCHES
  FAILED: signoff-base signoff-b1`` (both on the deck's marker below, B1
  also on its XOR); the checks branch passed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis to global route (run 10)
     - 12 macros, 52% utilization; trunk tree with 6,755 hold cells at the
       tree stage and 560 at global route; 0 overflow, 15.66% usage
   * - detailed route
     - 1 h 46 min of routing (2 h with pin access), 0 violations after 4
       optimization iterations and three more passes (26,232, 3,183,
       1,802, 37, then 7, 7, 0); 636,048 um of wire,
       1,023,614 vias; peak 39.6 GB
   * - ECO plan, edit and route
     - 1 slew buffer (``scan_en`` at the SE pins of ``g_lag[4]``'s readout
       words, 48.9 ps over at ff) and 19 hold cells, 20 cells and 40 nets;
       held-wire route 292 s at 8 threads, 0 violations, 104,859 held nets
       unchanged
   * - final stage
     - 383 nets renamed (below); setup +42.9 ps at ss, hold +11.5 / +8.0 /
       +1.0 ps at ss / tt / ff on clk_core, 31,768 um2 of cells (54%)

The ECO plan read wrong parasitics on the tree's 383 trunk and leaf nets.
Those nets carry the name of the buffer that drives them, and OpenSTA read
each of their SPEF nodes ``NAME:N`` as a pin of that instance (1,001
``STA-1652 pin ... not found`` warnings in the plan's log), so their wires
had no parasitics there. The clock check on the routed database gave
clk_core 221.8 ps at ss from that reading, against 282.5 ps on the final
database, where the final stage renames the nets before it extracts (0 such
warnings). The plan mended hold to 4 ps on the low reading, and the final
database's extracted hold is +1.0 ps at ff. The flow does not yet fail on
these warnings, and the names are still given at the tree stage.

Clock trees on the final database
---------------------------------

``make clock-check`` on ``9_final.odb``, extracted, one session for each mode
and corner, derates off. Both modes give the same figures:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion max / mean / min (ps)
     - skew (ps)
     - worst clock slew (ps)
   * - clk_core ss
     - 282.5 / 265.1 / 221.7
     - 60.8
     - 101.0
   * - clk_core tt
     - 232.1 / 210.6 / 177.4
     - 54.7
     - 88.9
   * - clk_core ff
     - 208.5 / 182.8 / 154.6
     - 53.8
     - 92.7
   * - clk_fabric ss
     - 144.8 / 139.1 / 132.5
     - 12.3
     - 73.5
   * - clk_fabric tt
     - 121.0 / 115.0 / 108.8
     - 12.2
     - 72.7
   * - clk_fabric ff
     - 109.7 / 103.5 / 97.1
     - 12.6
     - 73.8

Every clock passes (350 ps, 80 ps) at every corner in both modes, macro
clock pins included. The macros lead the register mean by 40.2 ps down to
-11.1 ps (``g_lag[1]``, late) at ss on the routed database.

Base sign-off
-------------

``signoff run signoff/lopperblade.toml -j 5 --record --out build/signoff/full``
from the ``signoff-base`` branch, 84 min beside the other two branches (the
``rebuilt`` and ``lock`` lines come first; lock is N/A since the clone has no
locked files beside it, and ``signoff lock`` in the checkout, at the same
locked files, gives ``LOCK PASS``)::

    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 79 s
    PASS  structure    6 of 6 items passed, 87 s
    PASS  design       14 of 14 items passed, 111 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  placement    4 of 4 items passed, 231 s
    PASS  crossings    5 of 5 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 290 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 820 s
    PASS  electrical   13 of 13 items passed, 1816 s
    PASS  parasitics   3 of 3 items passed, 1823 s
    PASS  corners      11 of 11 items passed, 1835 s
    PASS  slack        42 of 42 items passed, 1837 s
    PASS  power        4 of 4 items passed, 1843 s
    PASS  gatesim      24 of 24 items passed, 2372 s
    PASS  macros       19 of 19 items passed, 2532 s
    PASS  ir           2 of 2 items passed, 2705 s
    PASS  exceptions   3 of 3 items passed, 2737 s
    PASS  clocks       16 of 16 items passed, 2738 s
    PASS  constrained  19 of 19 items passed, 2738 s
    PASS  sdc          23 of 23 items passed, 2739 s
    PASS  mutants      2 of 2 items passed, 3192 s
    PASS  routing      6 of 6 items passed, 4414 s
    FAIL  drc          3 of 4 items passed, 4567 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (209.09, 162.44) in l...
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 5028 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lopperblade (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check but the deck passes. The one marker is a sliver of 4 x 28 nm at
(209.084 to 209.088, 162.427 to 162.455) um between the V1 via of the clock
tap net ``clk_core_root8351_trunk_1_1_2_1_tap1`` at (209.088 to 209.106,
162.450 to 162.468), which detailed route placed (the net is not among the
ECO's 40), and a V1 drawn inside an ICGx8DC gate copy at (209.066 to 209.084,
162.414 to 162.432), 18 nm corner to corner. The shapes were read from the
final GDS with KLayout by a one-off script outside the repository. The
cell's LEF gives its V1 only as an obstruction and the kit's LEF has no
corner rule, so the router does not see the rule. The same script, over the
whole die and without the deck's M2 end-cap condition, finds 394 router V1
vias within 23 nm of a V1 inside a cell (mostly SDFHx1 and ICG cells), so
the 496 windows that the deck did not sample may hold more markers. The
row ``lopperblade:drc:rule/V1.S.2`` in signoff/pending holds the marker;
the fix, an ECO step that finds such vias and routes their nets again with
the places blocked, is not written. Figures from ``report.json``: setup +42.9 ps (ss, func),
hold +11.5 / +10.3 / +1.0 ps at ss / tt / ff, IR drop 2.04% on VDD (14.3 mV
at ``u_ingest.u_buffer_a``) and 2.29% on VSS (16.0 mV at
``u_registration.u_reference``), power 100.2 mW, 636,065 um of wire and
1,023,683 vias, 105,729 placed cells.

Project checks and views
------------------------

The ``signoff-checks`` branch:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check``
     - PASS at every corner in both modes (table above)
   * - ``make scan-shift``
     - PASS, 8 chains of 18,758 flops, 19,412 bits out (118 s)
   * - ``make four-state``
     - PASS
   * - scripts/check_floorplan.py
     - 9 of 9 (54.5%, 1.600:1, spares 2.52% of 105,729 instances within
       18.3 um, SLVT 1.2%)
   * - ``make views-check``
     - PASS: each SDC read alone (func 39,942 endpoints, 278 without a check;
       shift 41,175, 634) matches the writing session and the committed SDC;
       the LEF placed and routed to in the small top (107 nets, 0
       violations); the Liberty and netlist timed at ss, tt and ff against
       the port budgets, worst ``scan_out`` setup +56.4 ps at ss and
       ``scan_in`` hold +27.9 ps at ff

The top's timing read clk_core insertion of 203.4 to 272.7 ps at ss from the
Liberty model, against the clock check's 221.7 to 282.5 ps on the database;
the difference was not traced.

Hold: estimate against extraction
---------------------------------

``scripts/hold_estimate.tcl`` wrote every endpoint's worst setup and hold
slack on the global-routed database with the global route estimate (as the
global route stage times it: setup +11.4 ps, hold +10.0 ps) and on the final
database with extraction (setup +42.9 ps, hold +1.0 ps), and
``scripts/hold_estimate.py`` compared them:

.. code-block:: text

   endpoints: 59577 estimated, 59577 extracted, 59577 in both
   hold change, all: n 39644, min -39.0, 1% -12.2, 5% -7.4, median -1.1, 95% 2.6, max 16.9
   hold change, estimated hold below 30 ps: n 18377, min -19.5, 1% -5.5, 5% -3.3, median -0.7, 95% 2.0, max 14.6
   setup change, all: n 59299, min -36.1, 1% -2.3, 5% 1.0, median 14.7, 95% 61.3, max 111.4

Of the 18,377 endpoints that the estimate put below 30 ps of hold slack,
routing took more than 4 ps from 580, more than 10 ps from 20 and more than
15 ps from 2 (the worst, 19.5 ps, ``u_ingest.read_a[0]`` SI). The global
route stage repairs hold to 10 ps over the 8 ps uncertainty, which leaves
20 endpoints for the ECO. A margin that left none would be 20 ps on every
endpoint. The margins therefore stay at 10 ps for the tree and global
route stages and 4 ps for the ECO. (The final database carries the ECO's 19
hold cells, so the difference at those endpoints includes them.) The tree
stage's margin was not measured against extraction, since its database has
no global route.

Hold cells
----------

6,755 at the tree stage, 560 at global route and 19 in the ECO. The tree
stage's cells by the endpoint they serve, and the trial of reordering the
scan chains by clock leaf (1,895 cells in place of 6,745), are in
runs/scan-reorder-trial.rst.

Not checked here
----------------

* The deck ran on 124 of the die's 620 windows (the sign-off's own draw);
  the others were not run.
* The lock check was N/A in the clone; ``signoff lock`` passed in the
  checkout, which holds the same locked files.
* The ECO plan's timing on the routed database had no parasitics on the
  tree's 383 renamed nets (above); its hold plan was judged only by the
  final stage's extraction and by sign-off.
* The clock tree's figures at the tree stage and at global route are run
  10's; they were not measured again.
