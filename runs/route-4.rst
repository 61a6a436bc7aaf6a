Run 4: detailed route stopped at the fourth iteration
=====================================================

Run: ``make route BUILD=build/run4``, 8 threads, on run 4's global route
database (commit 7e2f120 for the stages before; flow/detail_route.tcl as at
51160fc). We stopped the router during its fourth iteration, after 3 h 15 min,
because it was not converging and the session had no time left for the
iterations it still needed. No routed database was written, so there is no
final database, GDS or full sign-off from this run.

.. list-table::
   :header-rows: 1

   * - iteration
     - time (min)
     - violations after it
   * - 0
     - 60
     - 45,960
   * - 1
     - 66
     - 12,347
   * - 2
     - 53
     - 11,488
   * - 3
     - stopped at 10%
     -

The router held 41 to 44 GB of memory from the first iteration on, the peak
being 44,158 MB, which left no room for a second route or a sign-off run
beside it.

The violations after iteration 2, from the router's own table::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     40      0     18      0
    EOL                  0    345      0     51      0     13      0      0
    Metal Spacing       44     81      0   1440      0     21      0     12
    Recheck              9    559      0    503      0     75      0      1
    Short                0    166      5   6236      0      0      0      0
    eolKeepOut           0   1632      0    179      0     49      0      0

Diagnosis
---------

The shorts on M3 did not fall between iterations 1 and 2 (6,511, then 6,236),
so the router was not finding room for them. The global route had spread the
load badly across the layers. It used 34% of M2's capacity and 32% of M3's,
but 14% of M4, 5% of M5, 9% of M6 and almost none of M7, with a single
adjustment of 0.25 on every layer::

    Layer         Resource        Demand        Usage (%)
    M2             1119893        381797           34.09%
    M3             1286553        416140           32.35%
    M4             1187487        169126           14.24%
    M5             1105498         57426            5.19%
    M6             1097188         94772            8.64%
    M7              896322            99            0.01%

M2 and M3 also carry the pin access of 105,000 cells and the via stacks from
the rails to the M9 straps, neither of which the global router counts in
full. We have not yet located the M3 shorts on the layout: the router's
marker file is written at iteration 5, which the run did not reach.

Fix for the next run
--------------------

A global route of run 5's tree database with adjustments of 0.5 on M2, 0.45
on M3 and 0.15 on M4 to M7 moved about a fifth of the M2 and M3 wire upward,
at the same total length:

.. list-table::
   :header-rows: 1

   * - layer
     - run 4 (0.25 everywhere), um
     - trial, um
   * - M2
     - 217,775
     - 172,379
   * - M3
     - 237,229
     - 204,611
   * - M4
     - 93,649
     - 137,250
   * - M5
     - 30,864
     - 62,650
   * - M6
     - 53,558
     - 54,336
   * - M7
     - 59
     - 822

flow/global_route.tcl now uses these adjustments. Run 6 is run 5's tree
database through that global route stage with repair (``make grt
BUILD=build/run6 THREADS=4``, commit 040021d): setup +3.4 ps at ss, hold
+9.9 ps, 374 hold buffers, no overflow, 840,524 um. Its demand falls on the
lower layers and rises above them::

    Layer         Resource        Demand        Usage (%)
    M2              742359        302652           40.77%
    M3              877505        359277           40.94%
    M4             1324449        249822           18.86%
    M5             1250358        114612            9.17%
    M6             1226309         96008            7.83%
    M7             1019335          1291            0.13%

Whether the detailed route then converges, and in what time, is not known
yet. If it does not, the next steps are a lower placement density
and the marker file's locations of the M3 shorts.

Final stage trial
-----------------

To try the final stage before a routed database exists, we ran ``make final``
on a copy of run 6's global route database in place of the routed one
(build/dev_final, commit 040021d). It placed 892,804 filler cells of the three
Vt flavours (fillers of one flavour alone had stopped with DPL-0050), wrote
the database, DEF and a netlist without fillers or taps, and found nothing to
extract, as expected without routed wires. ``make scan-shift`` on that
netlist passes: 8 chains, 18,758 flops, 19,412 bits out, with 36 to 1,252
buffers on each chain's path (144 s). flow/stream_gds.py streamed its DEF
with unrouted signal nets allowed: top cell ``lopperblade``, 1,006,611 cell
instances as in the DEF, 179,978 supply vias, the twelve fakerams as empty
cells (about 4 minutes).

Run 6's detailed route had fewer violations than run 4's at each point of
its first iteration that we saw, then was stopped for the end of the session:

.. list-table::
   :header-rows: 1

   * - first iteration
     - run 4
     - run 6
   * - 30% to 50%
     - 8,728
     - 7,962
   * - 60%
     - 17,338
     - 15,207

That is 9 to 12% fewer, not enough to expect convergence from the layer
adjustments alone.
