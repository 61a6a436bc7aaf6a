Run 10: clean make signoff at commit 7d97d6a, stopped in detailed route
======================================================================

Run 10 is ``make signoff THREADS=8`` on a clean clone of commit 7d97d6a, the
first build of the designed clock tree (``CLOCK_TREE=trunk``) and of the grid
of commit 1bacec5 from synthesis on. It ran from 22:57 to the first iteration
of detailed route, where the kernel ended the router for want of memory::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:45, memory = 13977.71 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:07:28, memory = 25522.34 (MB).
    Killed

    Out of memory: Killed process 21539 (openroad.bin) ... anon-rss:31060276kB

The router of run 8 (same design, 8 threads) peaked at 37.7 GB in its first
iteration, and while run 10 routed we also ran run 9c's sign-off and the B1
edit on the same 47 GB machine. The cause is our scheduling, not the flow.
Its stages up to global route are kept in the cache, so the next attempt
resumes at detailed route, with nothing else running beside it.

Stages reached
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - synthesis to detailed placement
     - 23:12
     - 12 macros, 52% utilization, worst hold +16.3 ps after placement
   * - clock tree (trunk)
     - 23:45
     - 6,755 hold cells; clk_core setup +41.0 ps at ss
   * - global route
     - 23:57
     - 0 overflow, 15.66% usage, 825,011 um; 560 hold cells; clk_core setup
       +11.4 ps at ss
   * - detailed route
     - ended by the kernel after 7.5 min
     -

The trunk, as ``clock_trunk.txt`` of the tree stage reports it at ss (arrival
at each level's driver outputs, ps):

.. list-table::
   :header-rows: 1

   * - level
     - drivers
     - mean arrival
   * - root
     - 1
     - 29.4
   * - level 0 to 2 (H-tree, BUFx24)
     - 1, 2, 4
     - 79.9, 122.9, 159.7
   * - level 3
     - 16
     - 210.5
   * - taps
     - 143
     - 261.4
   * - leaves (buffers and gate copies)
     - 1,100
     - 291.7

Clock check at global route
---------------------------

``make clock-check DATABASE=build/lopperblade/7_grt.odb`` in the clone. The
database holds no routed wires, so the check estimates the wires from
placement. It passes at every corner in both modes:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion max / mean / min (ps)
     - skew (ps)
   * - clk_core ss
     - 315.4 / 301.6 / 255.8
     - 59.7
   * - clk_core tt
     - 257.2 / 240.6 / 206.2
     - 51.0
   * - clk_core ff
     - 230.0 / 208.7 / 180.2
     - 49.8
   * - clk_fabric ss
     - 166.0 / 159.8 / 154.6
     - 11.4

The macro clock pins arrive 5.0 ps after to 42.9 ps ahead of the register
mean at ss (``g_lag[1]`` is the late one). The shift mode gives the same
figures. These are estimates: trial T3 (runs/clock-tree-trials.rst) added
16 ps of insertion and 10 ps of skew from the placement estimate to
global-route parasitics, and routing adds more.

Not run
-------

Detailed route, the ECO stages, the final stage, GDS, both sign-off runs and
the project checks. The tree-stage hold cells (6,755) are about as many as
run 8's, since the scan chains are not yet reordered after the tree.
