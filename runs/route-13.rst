Run 13: a clean make signoff with the chains reordered by clock leaf
=====================================================================

Run 13 is the first run of the head's flow from a clean clone. Since commit
eba8fee the tree stage reorders the scan chains by clock leaf before its hold
repair (flow/clock_tree.tcl, flow/scan_reorder.tcl), which the trial on run
10's tree had shown (runs/scan-reorder-trial.rst). Every other stage is the
flow of runs 10 to 12.

The clone of commit eba8fee ran ``make signoff THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_ARGS=--record`` from 15:44 with an empty ``build/``. It reached the
GDS in 2 h 13 min and ended after 223 min 39 s with two branches failed:

* the base's sign-off run, SIGNOFF FAIL on the rtl check alone (below)
* B1, SIGNOFF OPEN on its [frozen] M1 item, and its XOR through M1

The checks branch passed. With the delay lines' slot registers listed under
[[retimed]] (commit 10e0b9c, sign-off configurations only), ``make
signoff-base`` in the same clone gives SIGNOFF PASS.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis to detailed placement
     - 12 min
     - 98,427 cells at synthesis
   * - clock trees
     - 16 min 38 s
     - leaf crossings of the chains 11,892 before the reorder and 1,326
       after; 1,897 hold cells (run 10: 6,755); setup +30.7 ps and hold
       +9.9 ps on the placement estimate
   * - global route
     - 5 min 7 s
     - 0 overflow, 16.16% usage; 123 hold cells (run 10: 560); setup +7.9 ps
       at ss on the estimate
   * - detailed route
     - 72 min 41 s
     - 26,767, 3,374, 57 and 0 violations over five iterations; peak
       40.2 GB
   * - ECO plan and edit
     - 7 min 36 s
     - 383 nets renamed; 1 slew buffer and 9 hold cells, 19 nets
   * - ECO route
     - 9 min 28 s
     - 19 nets in 228 s, 0 violations, 99,615 held nets unchanged, peak
       7.6 GB; V1 guard round 1 routed the 2 clock tap nets whose V1 lay
       18.4 and 20.6 nm from an ICG copy's V1 (66 s, 0 violations), round 2
       found none
   * - final stage
     - 9 min 28 s
     - setup +41.6 ps at ss, hold +10.3 / +11.4 / +4.4 ps at ss / tt / ff
       on clk_core

The reorder left the chains' flops, first scan inputs and last flops as they
were, and ``make scan-shift`` passes on the final netlist with the stage's
table (``6_scan_chains.tsv``). The scan chain paths now hold 41 to 101
buffers on the ``clk_core`` chains, where run 4's tree stage had up to 1,207.

Sign-off
--------

The first base sign-off run of the make signoff::

    FAIL  rtl          5 of 6 items passed, 2929 s
            fail registers: 582 of 17724 registers' next states differ from the RTL: u_packet.u_former.fifo_word[60], u_packet.u_former.fifo_word[61], u_registration.reordered_q[0], u_registration.reorder...
            note: 1026 registers of the RTL have no partner: u_registration.u_fft.u_stage_2.g_commutator.u_commutator.u_upper_line.slot[6][23], ...
            note: 1042 registers of the final netlist have no partner: u_registration.u_fft.u_stage_1.g_commutator.u_commutator.g_lower_line.u_lower_line.slot[0][100], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)
    SIGNOFF FAIL lopperblade (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The registers without a partner are the slots of
the twelve ``delay_line`` instances in ``u_registration``. Synthesis packs
several words of each slot array into one wide register, so that the stage 2
upper line's eight 32-bit slots come out as ``slot[0]`` and ``slot[1]`` of
128 bits each, and the RTL's ``slot[i][b]`` keep no name. The same check
passed on run 12's netlist, whose synthesis is the same, with seven items
where signoff 1.6d gives six, and it passed in this run's B1 sign-off, whose
netlist has the same registers (18,630 of 18,691 next states proved). A
second run of the base's check alone (``--only rtl``, 6 min 14 s) failed
the same way, so the result repeats.

Commit 10e0b9c lists the twelve slot arrays under [[retimed]] in both
sign-off configurations, as the check's note proposes. ``--only rtl`` then
passes (9 min 24 s)::

    PASS  rtl          7 of 7 items passed, 554 s
            note: not a full proof: 55 of 57192 compare points rest on 20000 random cycles (g_lag[0].u_lag.product_low[2][7], ...)

The fix at the cause is a synthesis that keeps one register name per slot,
which needs a new netlist and layout and was not made. A Yosys run of
``delay_line`` alone (WIDTH 4, DEPTH 4, outside the flow) shows where the
packing comes from: read_slang makes the slot array a memory with one write
port per slot, and ``memory_share`` merges neighbouring write ports into wide
ones. With ``memory_share -nowiden``, ``memory_collect`` and ``memory_map``
ahead of the generic synthesis, the registers come out as ``slot[0]`` to
``slot[3]``, one word each.

``make signoff-base THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record`` in the
same clone at commit 10e0b9c, on the same build (59 min 34 s)::

    PASS  ir           2 of 2 items passed, 2657 s
    PASS  rtl          7 of 7 items passed, 2680 s
    PASS  drc          3 of 3 items passed, 3356 s
    PASS  routing      6 of 6 items passed, 3551 s
    SIGNOFF PASS lopperblade: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup at ss, func
     - +42.9 ps
     - +41.6 ps (``u_packet.u_fifo.level[1]`` to ``u_former.outstanding[4]``)
   * - hold at ss / tt / ff
     - +10.5 / +10.8 / +4.2 ps
     - +10.7 / +12.2 / +4.4 ps (ff: ``u_readout.ro_select[1]`` to
       ``g_lag[3].u_lag.u_readout.ro_select_out[1]``)
   * - IR drop, VDD / VSS
     - 2.04% / 2.29%
     - 2.04% / 2.29% (14.3 mV and 16.0 mV)
   * - DRC deck
     - 0 beyond 59,953 stock markers
     - 0 beyond 60,090 stock markers, 124 of 620 windows
   * - LVS
     - passes
     - passes, 0 of 99,634 nets open, 0 shorts
   * - hold cells at the tree, global route, ECO
     - 6,755, 560, 4 (runs 10 and 12)
     - 1,897, 123, 9
   * - placed instances
     - 105,714
     - 100,464
   * - wire length
     - 636,062 um
     - 656,328 um
   * - power at tt (workload)
     - 100.2 mW
     - 100.1 mW

The 5,250 fewer instances are the hold cells that the reorder saves. The
wire grew by 3.2%, which was not traced to the scan links.

Project checks
--------------

The checks branch of the make signoff passed:

* ``make clock-check``: clk_core 285.2 / 235.3 / 211.4 ps insertion and
  63.0 / 57.4 / 56.2 ps skew at ss / tt / ff, clk_fabric 140.8 / 117.3 /
  106.2 ps and 12.5 / 12.4 / 12.8 ps, the same in both modes. The macros
  lead the register mean by 43.4 to -7.2 ps at ss.
* ``make scan-shift``::

      SCAN SHIFT PASS: 8 chains of lopperblade, 18758 flops, 19412 bits out, 8 state snapshots per clock (183 s, 10 s of it to parse and compile)

* ``tests/flow/test_scan_shift.sh`` with run 13's final netlist and
  ``6_scan_chains.tsv`` (now its default table): 15 passed, 0 failed (6 min
  5 s), the good netlist and each faulty copy as expected.
* four-state, scripts/check_floorplan.py (9 of 9, utilization 53.6%, spares
  2.65% within 18.3 um, SLVT 1.3%) and ``make views-check`` (SDC alone,
  top floorplan and top timing at ss, tt and ff).

B1
--

The B1 edit on this base connected the same 20 spares and routed 44 nets
(197 s, 0 violations, 99,609 held nets unchanged; the V1 guard found
nothing). Its sign-off run in the make signoff, at commit eba8fee::

    FAIL  frozen       7 of 8 items passed
            fail layer/M1: 43 changes: _082507_ (VIA12 new at 175.545 85.275), _082509_ (VIA12 new at 176.445 93.375), ...
    SIGNOFF OPEN lopperblade-b1 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +40.5 ps, hold +14.3 / +12.5 / +4.4 ps, cells added, removed, moved
and resized 0. Its rtl check passed there without the [[retimed]] list
(18,630 of 18,691 next states proved). The XOR through M1 fails as before::

    DIFF 19/0 M1: 56 polygons, 0.010743 um2, base 3197752 shapes 0 texts, revision 3197773 shapes 0 texts, first at (172.7450, 68.9940) um
    XOR FAIL: 1 of 19 layers through M1 differ or are empty

``make b1-views`` passed. A second B1 sign-off run at commit 10e0b9c, with
the [[retimed]] list and ``--record`` (53 min 48 s), gives the same verdict
and figures: SIGNOFF OPEN, 27 passed, open: frozen.

Not run or not checked
----------------------

* The base's pass comes from a second sign-off run after a configuration
  change, not from one make signoff at the head.
* The rtl check's [[retimed]] list was not replaced by a synthesis that keeps
  the slot names.
* The setup loss of the reorder (the trial's 10.3 ps at the tree) and the
  longer wire were not traced to their paths.
