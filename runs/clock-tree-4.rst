Run 4: first clock trees
========================

Run: ``make grt BUILD=build/run4``, 8 threads, commit 7e2f120, from run 3's
placed database. This is the first run with clock trees, hold repair at three
corners and a global route of the repaired design. The trees were built with
SLVT buffers (BUFx4, BUFx8, BUFx12f, root BUFx16f), clusters of 20 sinks within
30 um, ``-balance_levels`` and clock wire values from M5. The SRAM clock pins
were taken off the tree builder's sinks and each was hung on a BUFx4 of its own.

Timing closed at the clock tree stage and again at global route. The tree did
not meet its own targets.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - worst setup slack at ss (ps)
     - +22.6
     - +5.8
   * - worst hold slack, all corners (ps)
     - +9.7
     - +9.9
   * - hold buffers added
     - 6,740
     - 357
   * - global route overflow
     -
     - 0 (16.7% of capacity)
   * - global route wire length (um)
     -
     - 838,102

Clock figures from ``make clock-check`` on the tree stage's database
(placement-estimated parasitics, late derate applied; the check now measures
without derates, so these are about 5% above what it reports today)::

    func ss  clk_core insertion max 430.0 mean 368.1 min 310.6  skew 119.4
    func tt  clk_core insertion max 339.2 mean 280.7 min 236.6  skew 102.7
    func ff  clk_core insertion max 292.8 mean 235.3 min 197.8  skew  95.0
    func ss  clk_fabric insertion max 194.1 skew 12.8

Cause
-----

Tracing the latest sinks showed two things. The clock port drove 23 fF of wire
to two root buffers placed at their trees' centres, which cost 41 ps. The
builder treats the 69 clock gates as a tree of their own, and the gated
branches (ICGx2 in RVT, then two or three buffer levels) came out slower than
the register tree. It then padded the register tree with a chain of six
BUFx16f delay buffers (120 ps) and some gated branches with three or four more.
The padding, not the tree's depth, set the insertion delay, and the mismatch
between padded branches set the skew.

The macro clock buffers took their sources from a fixed guess of their own
delay (25 ps), while the measured delay was 50 to 70 ps, so the macros led the
register mean by only 20 to 53 ps.

Fix
---

Tree-only trials on the same placement (``clock_tree_synthesis`` and an
arrival histogram over the registers, macros left off, no repair) compared four
settings. Figures are at ss,
placement estimate, without derates:

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core min / mean / max (ps)
     - spread (ps)
   * - A: root BUFx24 at the pin, clusters of 30 within 40 um, no level balancing
     - 313.8 / 340.8 / 372.2
     - 58.3
   * - B: root BUFx24 at the pin, run 4's clustering and level balancing
     - 305.7 / 342.7 / 376.4
     - 70.6
   * - C: A with every clock gate swapped to ICGx4 in SLVT
     - 278.3 / 306.9 / 342.0
     - 63.7
   * - D: A with clusters of 40 within 50 um and BUFx8 as the smallest buffer
     - 230.1 / 2170.5 / 6318.7
     - broken tree

Trial C went into the flow (commit fda229c), with a delay model for the macro
buffers' sources (50 ps plus 0.35 ps for each um of wire) and a lead of 30 ps,
because 40 ps put the earliest macro 80 ps ahead of the latest register.
Run 5 carries it.

Not checked
-----------

Run 4 was routed and signed off with its own trees, so its clock figures stay
as misses. The trial figures rest on placement estimates.
