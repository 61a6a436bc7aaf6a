Run L8-3: the derivative with the chain end flops, to GDS and sign-off
======================================================================

Run L8-3 takes the eight-channel derivative of the current RTL (the fixes of
findings P1 to P5, and ``pointer_clear`` in a file of its own) from an empty
build folder to GDS and its sign-off, with the scan stitch that ends each
chain on a flop of its own (design review, P6). It runs in one clone and
build folder at ``THREADS=8`` and the route's pinned 10 threads, from 15:19
(UTC, 29 December): synthesis, floorplan and grid with ``make l8-pdn`` at
commit 79914af, then ``make l8-grt``, ``make l8-route`` and ``make
l8-signoff`` at commit 5297ec9, whose only flow change is the stitch at
global placement, so the earlier stages' stamps are those of 5297ec9. Beside it, the base was taken through global route at the same
commit in another build folder (run 19, to global route) to see the end flops
through the base's clock tree.

Synthesis
---------

.. list-table:: cells in the synthesis log, macros included
   :header-rows: 1

   * - netlist
     - cells
   * - derivative, run L8-3
     - 111,888 (run L8-2: 111,888)
   * - base, run 19
     - 101,687 (run 18: 101,675)

The derivative's count is run L8-2's. The base's differs by 12 cells from
run 18's, whose synthesis read ``pointer_clear`` from rtl/result_fifo.sv; the
cause of the difference was not looked for, since the base is not laid out
in this run.

Scan chains
-----------

The stitch at global placement, from the base's log::

    [INFO FLW-0045] Scan chain 0 on clk_core: 2652 flops and its end flop
    ...
    [INFO FLW-0045] Scan chain 7 on clk_fabric: 176 flops and its end flop

``scripts/check_floorplan.py`` on the base's placed database passes 9 of 9
(chains: 8 chains of 2653, 2654, 2654, 2653, 2654, 2654, 2654, 177 flops).
The tree stage reorders by clock leaf and keeps each end flop last: 12,880
leaf crossings before and 1,467 after in the derivative (11,533 and 1,356 in
the base).

Timing through global route
---------------------------

.. list-table:: ss unless stated; slack in ps
   :header-rows: 1

   * - stage
     - run L8-3 (derivative)
     - run 19 (base)
   * - placement, setup WNS (ideal clocks)
     - -18.0
     - met
   * - clock tree, setup clk_core
     - +3.5
     - +1.6
   * - hold cells at the tree, at global route
     - 1,890, 171
     - 1,714, 190
   * - global route, setup clk_core
     - -2.6
     - +0.7
   * - global route, hold clk_core at ff
     - +10.0
     - +10.0
   * - global route overflow
     - 0
     - 0

The derivative's worst path at global route ends on a clock gate's enable in
the registration's transform (``u_ingest.proj_first`` to
``u_registration.u_fft.u_clock_gate.u_icg_copy126``, -2.6 ps); the next
endpoint meets timing. At placement the worst path is the readout tail's word
count, as in run L8-2. Detailed route was started at 16:15 on -2.6 ps, since
run L8-1 gained 46 ps from global route to the extracted final timing.

Four-state on the global-route netlists
---------------------------------------

Before detailed route, a netlist was written from each global-route database
(the final stage's net renaming, then ``write_verilog`` without taps and
fillers, a scratch script outside the repository) and
``scripts/four_state.py --netlist`` run on it::

    four-state: .../base_grt.v, 103424 cells, 18761 flops, 0 physical-only cells left out
    PASS four-state: res_valid, res_last and scan_out known after reset in .../base_grt.v
    four-state: .../l8_grt.v, 113782 cells, 20325 flops, 0 physical-only cells left out
    PASS four-state: res_valid, res_last and scan_out known after reset in .../l8_grt.v

These are not the delivered netlists: the ECO, the spare stubs and the
final stage come after. Run 18's final netlists, without end flops, fail the
same check on six ``scan_out`` bits (runs/route-18.rst).

Detailed route
--------------

Started at 16:15 at 10 threads, alone on the machine, with
``scripts/route_memory.py`` sampling its memory.
