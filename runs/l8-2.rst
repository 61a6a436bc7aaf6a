Run L8-2: the derivative with the port fixes, to global route
=============================================================

Run L8-2 takes the eight-channel derivative through global route with the
fixes of findings P1 to P5 (design review, Findings at the ports), to see
whether the new logic meets timing at eight channels and in the derivative's
outline. It was made with ``make l8-grt THREADS=8`` in a clone of commit
ebe9899, beside run 18 (runs/route-18.rst), from 18:32 to 19:40 (UTC,
28 December). Its netlist is that of a first attempt in the same clone at
9a77877, whose RTL is the same (the synthesis stamp did not change). The run
stops at global route: the derivative's detailed route needs about 41 GB
(run L8-1), which the machine cannot give beside run 18's route and sign-off.

Outline
-------

The first attempt sized the core from the grown netlist, 759 rows and a die
of 332.208 x 207.630 um, and ``make ci`` failed the derivative's outline
check::

    FAIL outline: die 332.208 x 207.630 um, 68,976.3 um2

The derivative's outline is now held at the 754 rows derived in the physical
design note (``L8_ROWS``), as the base's is at 707. From the floorplan
report::

    cell area              15376.0 um2
    rows sized                 759
    core                   325.728 x 203.580 um (754 rows)
    die                    330.048 x 206.280 um
    utilization               54.8 % with grown cells

Timing
------

.. list-table:: run L8-2 against run L8-1, ss unless stated
   :header-rows: 1

   * - stage
     - run L8-1
     - run L8-2
   * - cells in the synthesis log (macros included)
     - 108,612
     - 111,888
   * - placement, setup WNS (ideal clocks)
     - see runs/l8-1.rst
     - -18.0 ps
   * - clock tree, setup slack clk_core
     - see runs/l8-1.rst
     - +6.3 ps
   * - hold cells at the tree, at global route
     - 1,889, 162
     - 2,076, 208
   * - global route, setup slack clk_core
     - +2.7 ps
     - +0.4 ps
   * - global route, hold clk_core at ss, tt, ff
     - see runs/l8-1.rst
     - +29.8, +17.8, +9.6 ps
   * - global route overflow
     - 0
     - 0

The worst path at placement and at global route is new: from the result
FIFO's level (placement) or the packet former's ``outstanding`` count
(global route) through the readout tail's word count into
``u_packet.u_readout.words_behind``, about 25 logic levels. It meets timing
after repair with 0.4 ps to spare at global route. The base's same path is
not its worst at global route (run 18).

Router memory trial
-------------------

The base's router needs 40.5 GB (run 18) and the derivative's 41.5 GB (run
L8-1) at 8 threads, so neither can run beside anything large. To see whether
fewer threads would let the derivative's route run beside the base's sign-off,
flow/detail_route.tcl was run on run L8-2's global route (a scratch results
folder linked to ``7_grt.odb`` and ``7_grt.guide``) at 6 threads from 02:03
(UTC, 29 December) beside run 18's ECO route, with scripts/route_memory.py
watching. Pin access and track assignment ended at 3.49 GB; at about 12% of
the first iteration the router held 24.8 GB resident (VmRSS and VmHWM
equal), where run 10's base router at 8 threads held 14.0 GB at 10%
(runs/route-10.rst). The trial was stopped there at 02:35. Fewer threads do
not make the route fit beside another large job, so the derivative's
route is pinned at 10 threads (derivative/l8.mk) and runs alone.

Not run
-------

Detailed route, the ECO, the final database and the derivative's sign-off
were not run on this RTL in run L8-2. Run L8-1's figures are of the RTL
before the fixes.
