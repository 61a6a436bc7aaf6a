Run 12: the ECO stages again, with net names and the V1 guard
=============================================================

Run 12 is run 11's clone carried on. Its stages through detailed route are
run 10's and run 11's (runs/route-11.rst), and none of their inputs changed
since. Two changes to the post-route stages follow from run 11's findings:

* The nets that carry their driver's instance name (383 on the trunk tree)
  are renamed when the ECO plan and the ECO edit read the routed database
  (flow/net_names.tcl), not only in the final stage, and extraction fails on
  any STA warning while it reads its SPEF. On run 11's routed database the
  extraction fails without the renaming (``FLW-0073``, 1,001 ``STA-1652``
  warnings) and passes with it.
* The ECO route ends with a V1 guard. flow/cell_v1.py reads the V1 shapes
  drawn inside the cells from the kit's cell layouts (1,167 rectangles in
  114 cells), and ``eco_splice.py v1guard`` finds every router V1 closer
  than 23 nm corner to corner, or 18 nm between facing edges, to one of
  them. Its nets are routed again with every other wire held and V1
  blockages around the cell shapes nearby, for up to three rounds, and the
  stage fails if one is left. In check mode on run 11's final database the
  guard fails on three vias (below), the ones a KLayout scan of the GDS
  found under 23 nm.

In the clone, from 09:20 at commit b422df0, ``make signoff THREADS=8
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` found every stage through detailed
route up to date and ran the ECO plan, edit and route, the final stage, the
GDS and the three sign-off branches. While it ran, the clone moved to commit
6532531, which changes only signoff/pending; the two sign-off runs had read
the pending list at their start.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - ECO plan and edit
     - 383 nets renamed, 0 ``STA-1652``; before the ECO setup +42.9 ps and
       hold +1.0 ps (ff); 1 slew buffer (``scan_en`` at the SE pins of
       ``g_lag[4]``'s readout words) and 4 hold cells, 9 nets (run 11: 19
       hold cells on the plan without the trunk's parasitics)
   * - ECO route
     - 9 nets in 199 s at 8 threads, 0 violations, 104,875 held nets
       unchanged, peak 4.8 GB
   * - V1 guard, round 1
     - 4,625,492 router V1 cuts against 311,443 cell V1 shapes; 3 too close,
       all on clock tap nets at ICG gate copies; 3 nets routed again with 6
       blockages in 114 s, 0 violations, 104,881 held nets unchanged
   * - V1 guard, round 2
     - 0 too close
   * - final stage
     - 0 nets left to rename; setup +42.9 ps at ss, hold +11.5 / +10.8 /
       +4.2 ps at ss / tt / ff on clk_core, 31,767 um2 of cells (54%)

The three vias that the guard found, and that round 1 moved::

    clk_core_root8351_trunk_1_0_3_2_tap11_net V1 at (258.9120, 90.7920) 20.6 nm from a V1 of u_packet.u_fifo.g_entry\[15\].u_gate.u_icg_copy3
    clk_core_root8351_trunk_1_1_2_1_tap1_net V1 at (209.0880, 162.4500) 18.4 nm from a V1 of g_lag\[4\].u_lag.u_gate.u_icg_copy22
    clk_core_root8351_trunk_0_0_0_3_tap4_net V1 at (69.2640, 40.9500) 20.6 nm from a V1 of u_registration.u_queue.g_entry\[11\].u_clock_gate.u_icg_copy3

The second is run 11's DRC marker. In run 11's GDS, a one-off KLayout
script outside the repository also counted 3,406 router V1 at 25 nm corner
to corner from a cell's V1 and 388 at 18 nm on facing edges; the deck
flagged none of those, so the guard's limits sit at the rule's values.

Sign-off
--------

The make signoff ended after 164 min 30 s with ``SIGNOFF BRANCHES FAILED:
signoff-base signoff-b1``. The deck found no V1.S.2 marker in either
revision, and both failed drc on the pending row alone, which the tool had
read at the start of the run::

    FAIL  drc          3 of 4 items passed, 5015 s
            fail pending/rule/V1.S.2: nothing fails under the pending row lopperblade:drc:rule/V1.S.2: remove the row
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
            note: 59953 markers lie in 22 rules that stock blocks break too, and are not judged

Every other check passed (26 in each revision), and B1's [frozen] M1 item
stayed open. With the rows removed (commit 6532531), the base's sign-off ran
again in the same clone, ``make signoff-base THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_ARGS=--record`` from 11:25, and B1's from 11:46, each beside the
other::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    6 of 6 items passed, 103 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  placement    4 of 4 items passed, 293 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  crossings    5 of 5 items passed, 775 s
    PASS  lvs          7 of 7 items passed, 1278 s
    PASS  gatesim      24 of 24 items passed, 2141 s
    PASS  grid         7 of 7 items passed, 2207 s
    PASS  electrical   13 of 13 items passed, 2597 s
    PASS  parasitics   3 of 3 items passed, 2600 s
    PASS  slack        42 of 42 items passed, 2620 s
    PASS  corners      11 of 11 items passed, 2624 s
    PASS  power        4 of 4 items passed, 2631 s
    PASS  exceptions   3 of 3 items passed, 3431 s
    PASS  constrained  19 of 19 items passed, 3432 s
    PASS  clocks       16 of 16 items passed, 3432 s
    PASS  sdc          23 of 23 items passed, 3432 s
    PASS  ir           2 of 2 items passed, 3450 s
    PASS  macros       19 of 19 items passed, 3466 s
    PASS  mutants      2 of 2 items passed, 3486 s
    PASS  rtl          7 of 7 items passed, 4430 s
    PASS  drc          3 of 3 items passed, 4837 s
            note: the deck ran on 124 of the die's 620 windows; --seed draws others
            note: 59953 markers lie in 22 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 4996 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lopperblade: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock line of the listing is left out. The tool found no locked limits
beside the clone's checkout, so the lock item was not judged in this run.

The base gives SIGNOFF PASS after 83 min 41 s, with 27 checks passed and
the deck's V1.S.2 rule clean. Figures from its ``report.json``: setup
+42.9 ps (ss, func), hold +10.5 / +10.8 / +4.2 ps at ss / tt / ff in both
modes, IR drop 2.04% on VDD (14.3 mV at ``u_ingest.u_buffer_a``) and 2.29%
on VSS (16.0 mV at ``u_registration.u_reference``), power 100.2 mW, 636,062
um of wire and 1,023,628 vias, 105,714 placed cells, 0 DRC markers outside
the 22 rules that stock blocks break too (59,953 markers there).

Clock trees on the final database
---------------------------------

``make clock-check`` in the checks branch gives the same figures as run 11
(runs/route-11.rst), in both modes:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion max / mean / min (ps)
     - skew (ps)
   * - clk_core ss
     - 282.5 / 265.0 / 221.7
     - 60.8
   * - clk_core tt
     - 232.1 / 210.6 / 177.4
     - 54.7
   * - clk_core ff
     - 208.5 / 182.8 / 154.6
     - 53.8
   * - clk_fabric ss
     - 144.8 / 139.1 / 132.5
     - 12.3
   * - clk_fabric tt
     - 121.0 / 115.0 / 108.8
     - 12.2
   * - clk_fabric ff
     - 109.7 / 103.5 / 97.1
     - 12.6

The macros lead the register mean by 43.1 ps (``u_ingest.u_buffer_b``)
down to -7.9 ps (``g_lag[1]``) at ss.

Project checks and views
------------------------

The checks branch passed: scan shift through 8 chains of 18,758 flops
(19,412 bits out, 180 s), four-state, scripts/check_floorplan.py 9 of 9
(54.5%, 1.600:1, spares 2.52% of 105,714 instances within 18.3 um, SLVT
1.2%), and ``make views-check`` (each SDC read alone, func 39,942 endpoints
and shift 41,175; the LEF placed and routed to in the small top, 107 nets, 0
violations; the Liberty and netlist timed at ss, tt and ff against the port
budgets, worst ``scan_out`` setup +55.6 ps at ss). ``make b1-views`` passed
on B1.

B1
--

The B1 edit connected the same 20 spares as on run 11 and routed 44 nets in
329 s, 0 violations, 104,859 held nets unchanged; the V1 guard found none.
Its second sign-off run (``signoff run signoff/lopperblade_b1.toml -D
build=build -j 5 --record --out build/signoff/b1``, 81 min 25 s) gives
SIGNOFF OPEN, 27 checks passed and the [frozen] M1 item open::

    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    6 of 6 items passed, 125 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  bench        16 of 16 items passed, 163 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 353 s
    PASS  crossings    5 of 5 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 424 s
    OPEN  frozen       7 of 8 items passed, 742 s
            fail layer/M1: 43 changes: _082507_ (VIA12 new at 176.409 87.291), _082509_ (VIA12 new at 175.473 93.069), _082855_ (VIA12 new at 174.717 89.793), _083007_ (VIA12 new at 173.961 67.653), _0859
    PASS  placement    4 of 4 items passed, 887 s
    PASS  lvs          7 of 7 items passed, 1306 s
    PASS  grid         7 of 7 items passed, 1429 s
    PASS  electrical   13 of 13 items passed, 1875 s
    PASS  parasitics   3 of 3 items passed, 1882 s
    PASS  slack        42 of 42 items passed, 1891 s
    PASS  corners      11 of 11 items passed, 1891 s
    PASS  exceptions   3 of 3 items passed, 2546 s
    PASS  constrained  19 of 19 items passed, 2546 s
    PASS  clocks       16 of 16 items passed, 2547 s
    PASS  sdc          23 of 23 items passed, 2547 s
    PASS  gatesim      24 of 24 items passed, 2636 s
    PASS  power        4 of 4 items passed, 2712 s
    PASS  macros       19 of 19 items passed, 3005 s
    PASS  mutants      2 of 2 items passed, 3215 s
    PASS  ir           2 of 2 items passed, 3671 s
    PASS  rtl          7 of 7 items passed, 4279 s
    PASS  drc          3 of 3 items passed, 4816 s
    PASS  routing      6 of 6 items passed, 4853 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lopperblade-b1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures from its ``report.json``: setup +41.7 ps, hold +4.2 ps (ff), IR drop
2.04% and 2.29%, 0 cells added, removed, moved or resized, 44 nets routed
again, 0 DRC markers outside the stock classes. The XOR through M1 (``make
b1-xor`` in the B1 branch) gives the same result as on run 11::

    DIFF 19/0 M1: 44 polygons, 0.008455 um2, base 3199169 shapes 0 texts, revision 3199188 shapes 0 texts, first at (174.0960, 67.5450) um
    XOR FAIL: 1 of 19 layers through M1 differ or are empty

Two probes of a B1 route that keeps the base's V1 places are in
runs/b1-eco.rst.

Not checked here
----------------

* The deck ran on 124 of the die's 620 windows (the sign-off's own draw);
  the others were not run, and the V1 guard is the only check of the rest
  for the V1 corner rule.
* The lock check was N/A in the clone; ``signoff lock`` passed in the
  checkout, which holds the same locked files.
* The clock tree's figures at the tree stage and at global route are run
  10's; they were not measured again.
