Run 18: the base and B1 with the port fixes
===========================================

Run 18 is the first layout of the RTL with the fixes of findings P1 to P5
(design review, Findings at the ports). The base and B1 were built and
signed off by one ``make signoff THREADS=8 SIGNOFF_JOBS=5
SIGNOFF_ARGS="--release --record"`` in a fresh clone.

How it ran
----------

A first invocation in the clone, at commit 9a77877 with an empty ``build/``
(a link to a cache folder), started at 17:21 (UTC, 28 December) and was
stopped in detailed route at 18:30: the floorplan script had sized the core
of the grown netlist to 712 rows and a die of 311.904 x 194.940 um
(60,803 um2), over the outline goal of 60,000 um2::

    cell area              14041.8 um2
    core                   307.584 x 192.240 um (712 rows)
    die                    311.904 x 194.940 um

Commit ebe9899 holds the outline at its frozen 707 rows (``FLOORPLAN_ROWS``).
The clone was moved to it with ``git pull`` and make started again at 18:32
in the same build folder. Synthesis was kept from the first invocation (its
stamp, over the same RTL and scripts, was unchanged); every later stage ran
again. Before the second invocation the clone had also taken commits that
change the testbench's plusarg declarations, B1's patch and design file, the
model and documents (2d1916c to c05e980), none of them an input of a base
stage. The sign-off therefore read the testbench, B1 patch and cases of
ebe9899. Beside the run: run L8-2 to global route (18:32 to 19:40) and
``make ci`` on another clone (18:33 to 19:05), nothing during detailed route.

Outline and placement
---------------------

::

    cell area              14041.8 um2
    rows sized                 712
    core                   305.424 x 190.890 um (707 rows)
    die                    309.744 x 193.590 um
    utilization               54.8 % with grown cells

.. list-table:: run 18 against run 17, ss
   :header-rows: 1

   * - stage
     - run 17
     - run 18
   * - cells in the synthesis log (macros included)
     - 98,667 (sign-off figure)
     - 101,687
   * - placement, setup WNS (ideal clocks)
     - see runs/route-16.rst
     - 0 (worst +9.9 ps, ``u_packet.u_fifo.level[2]`` to ``u_packet.u_readout.words_behind[5]``)
   * - clock tree, setup slack clk_core; hold cells
     - 1,925 hold cells
     - +4.1 ps; 1,739 hold cells
   * - global route, setup slack clk_core; hold cells; overflow
     - 246 hold cells; 0
     - +0.9 ps (a transform multiplier stage); 106 hold cells; 0
   * - global route, hold clk_core at ss, tt, ff
     -
     - +26.1, +16.5, +10.0 ps

The new readout-tail logic of P2 is the worst path at placement, about 25
logic levels from the FIFO level through the tail's word count. After the
tree and repair the worst path is again a transform multiplier stage, as in
run 17.

Detailed route
--------------

Detailed route ran from 19:40 to 22:09 with 8 threads and nothing else
running. It ended with 0 violations after the seventh iteration::

    [INFO DRT-0267] cpu time = 18:06:26, elapsed time = 02:28:25, memory = 37101.29 (MB), peak = 40539.64 (MB)

.. list-table:: violations at the end of each iteration
   :header-rows: 1

   * - run
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - time
     - peak
   * - run 17
     - 15,210
     - 2,028
     - 1,202
     - 26
     - 1
     - 1
     - 0
     - 75 min
     - 39.4 GB
   * - run 18
     - 27,346
     - 3,259
     - 1,952
     - 26
     - 1
     - 1
     - 0
     - 148 min
     - 40.5 GB

The first iteration left 80% more violations than run 17's and took about an
hour, and the whole route twice as long. The cause was not diagnosed. The
core holds 2.4% more cell area in the same outline (54.8% against 54.1% with
grown cells), and this machine is not the one run 17 ran on, so the two
causes were not separated. The record continues as the run reports.

ECO on the routed database
--------------------------

Extracted timing on the routed database before the ECO: setup +24.2 ps,
hold -3.0 ps at ff (-0.2 at ss, +0.1 at tt), and slew misses of up to 33 ps
on buffered nets. The ECO plan added 9 cells (0 resized or moved) and 17 nets
to route. The ECO route (flow/eco_route.tcl) routed all 17 changed nets and
kept every held net (102,503 compared, 0 differing), but left one router
violation after 1,408 s, so the stage failed and make stopped with no ECO database::

    router violations     1
    result                FAIL
    failure: detailed route left 1 violations
    [ERROR ECO] ECO route failed, see build/lopperblade/reports/8_eco_route.txt

The violation, in ``build/lopperblade/reports/8_eco_drc.rpt``, is one
short on M2 between a held net and a changed one::

    violation type: Short
        srcs: net:_031278_ net:eco_slew_net_010836
        bbox = (247.5310, 81.3060) - (247.5950, 81.3240) on Layer M2

The ECO route holds every unchanged net as special wires, which the router
cannot move, so a second route of the same nets gives the same result.
Commit 8628820 adds a widening step to flow/eco_route.tcl: when the route
leaves violations, the held nets that they name lose their wires
(flow/eco_splice.py ``widen``) and a run of the script of its own routes the
changed nets and those together from a global route of the scratch design,
at most twice. The step fails when a violation names no net or only changed
nets; it was seen to fail on a marker file with an unparsed line.

Make was started again in the same clone and build folder at 02:02 (UTC,
29 December) after ``git pull`` to 8628820, with the same command. Only the
ECO route's stamp had changed (it holds flow/eco_route.tcl and
flow/eco_splice.py), so make resumed there::

    eco route: 1 violations, 1455 s, peak 6496 MB
    eco widen: violations              1; held nets unwired       1
    eco hold: 18 changed nets, 102422 held nets as special wires, ...
    eco route: 0 violations, 395 s, peak 7492 MB
    eco placement: check_placement passed on build/lopperblade/8_eco.odb
    v1 guard: ... router V1 too close     0
    eco route: V1 guard round 1 found nothing to route again

The first route repeated the failed one exactly (the same violation); the
second, with ``_031278_`` added, routed 18 nets with 0 violations, 0 open,
and 0 of 102,502 held nets differing. The prewire then drew B1's spare stubs
(stub route 0 violations in 60 s, 3 changed nets, 0 held nets differing,
0 router V1 too close).
