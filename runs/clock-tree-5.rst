Run 5: second clock trees
=========================

Run: ``make grt BUILD=build/run5``, 8 threads, commit 1b7ed87, from the same
placed database as run 4. The clock gates are ICGx4 in SLVT, each clock port
drives a BUFx24 at its pin, clusters hold up to 30 sinks within 40 um, clock
wires over 60 um are buffered again, and the macro buffers take their sources
from a delay model with a 30 ps lead (runs/clock-tree-4.rst gives the reasons).

Timing closed at both stages. At the time of writing run 5 has not been
routed, because the detailed route of run 4 took the machine's memory (41 GB).

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 after global route
     - run 5 after global route
   * - worst setup slack at ss (ps)
     - +5.8
     - +2.3
   * - worst hold slack, all corners (ps)
     - +9.9
     - +9.9
   * - hold buffers (tree stage + global route)
     - 6,740 + 357
     - 7,288 + 392
   * - clk_core insertion at ss, max / mean (ps)
     - 430.0 / 368.1 (late derate, tree stage)
     - 412.3 / 350.1 (no derate)
   * - clk_core skew at ss (ps)
     - 119.4 (late derate, tree stage)
     - 105.0
   * - clk_core skew at tt (ps)
     - 102.7 (late derate, tree stage)
     - 83.6
   * - worst clock pin slew at tt (ps)
     - 141.4
     - 61.0

Clock figures are from ``make clock-check`` on placement-estimated parasitics.
Run 4's were taken before the check dropped the OCV derates.

What the numbers show
---------------------

The tree-only trial had the registers at 278 to 342 ps. Three steps added to
that: the 74 buffers that ``repair_clock_nets`` put on 56 long clock wires
(about 33 ps on the mean), the hold buffers, and the resizing at global route.
The latest sinks are now the spare flops (``spare_74_flop_17`` at 412.3 ps),
which stand alone in their clusters at the ends of long leaf wires. The
earliest are the macros, 25 to 43 ps ahead of the mean as planned.

Slew is fixed by the wire buffering. Insertion delay and skew are not, and
stay open. The next tree needs fewer levels above the gates and the spare
flops on leaves of their own.
