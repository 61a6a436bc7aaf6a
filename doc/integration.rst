Lopperblade-XPC integration note
================================

Lopperblade-XPC is one flat ASAP7 block of 309.7 x 193.6 um with 12 SRAM
macros, signals on M1 to M7 and its supply grid on M8 and M9. The ASIC places
four copies. This note gives what the chip level needs to place, feed, clock
and time the block. Ports and their protocols are in the interface note; the
floorplan and grid are in the physical design note.

Ports and budgets
-----------------

Port budgets count from the mean clock arrival at the port registers, at the
slow corner, with a BUFx4 driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget inside the block
   * - ``px_valid``, ``px_data``
     - west, middle
     - ``clk_core``
     - 440 ps from the clock edge to the register
   * - ``res_ready``
     - east, middle
     - ``clk_fabric``
     - 560 ps
   * - ``res_valid``, ``res_data``, ``res_last``
     - east, middle
     - ``clk_fabric``
     - 600 ps from the clock edge to the port
   * - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - south, middle
     - 
     - 
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, middle
     - both, at 100 MHz in shift
     - 2.5 ns in shift, 440 and 600 ps in functional mode

Clocks
------

``clk_core`` runs at 1.024 GHz and ``clk_fabric`` at 800 MHz or slower,
asynchronous to each other. Each has a tree of its own from its pin on the
south edge. The top's clock spine must deliver both pins with the latency
that the block's views carry, so that the port budgets hold.

The insertion and skew of the block's trees on run 16's final database,
with extracted parasitics and without derates, from ``make clock-check``
(one session for each mode and corner; both modes give the same figures):

.. list-table::
   :header-rows: 1

   * - clock
     - ss: insertion max / mean, skew (ps)
     - tt
     - ff
   * - ``clk_core``
     - 285.9 / 266.5, 63.5
     - 235.4 / 212.0, 57.3
     - 211.4 / 184.2, 56.5
   * - ``clk_fabric``
     - 144.0 / 137.8, 12.1
     - 120.0 / 113.8, 11.7
     - 108.4 / 102.2, 11.8

The port budgets count from the mean arrival at the port registers, so the
spine's latency to each clock pin must match across the four copies within
the top's own skew budget; the block's own targets (350 ps insertion, 80 ps
skew at every corner) hold. The 12 macro clock pins arrive 44 ps ahead of the
register mean down to 2 ps behind it at ss.

Resets
------

Both resets are asynchronous, active low, and released through synchronizers
inside the block. Each must be held low for at least 16 cycles of each clock
(20 ns at the nominal clocks). They may be asserted together and in any
order.

Scan
----

Eight chains of 18,758 flops in all run from ``scan_in[i]`` to
``scan_out[i]``, clocked by both clocks at 100 MHz with ``scan_en`` at 1.
``make scan-shift`` flushes every chain of the final netlist, and its
chain file lists the flops of each chain in shift order.

Power
-----

The block is fed from the ASIC's top grid at M9 points on an array of 40 um
pitch per rail, starting 20 um from the south and west edges, each point on
the nearest M9 strap of its net. The sign-off configuration holds these
points. The block's static drop must stay within 3% per rail from the feed
points, and run 16's sign-off gives 2.23% on VDD and 2.28% on VSS. Its share of the chip's budget is this 3%, and the
top grid's drop to the feed points adds to it.

The supply pins in the LEF are the M9 straps, 1.9 um wide at a 7.2 um pitch
per net, VDD and VSS 3.6 um apart.

Macros
------

The fakeram macros have typical views only. Their timing is read at every
corner with a 10% derate in sign-off, and their power is the requirement's
per-macro figure. Every figure that rests on a macro's timing or power is an
estimate. The macros are black boxes in the GDS, with their LEF pins only.

Views
-----

``make views`` writes the hand-off views from the final database, each in an
OpenROAD session of its own: the LEF abstract, the netlist without fillers,
SPEF for ss, tt and ff, a Liberty timing model per corner (each with that
corner's libraries alone) and one SDC per mode written resolved from a timing
session, so that it sources nothing. The port budgets stand in it as plain
delays from a reference register, as sign-off checked them. In the
shift SDC ``scan_en`` is held at 1 on the SE pins of the scan flops, not on
the port, and is timed into the clock gates' SE pins with a bound of one core
period. The kit's ICG model drops the rising CLK to GCLK arc once SE is a
constant, so a top level must not hold the gates' SE pins either, or every
register behind a gate loses its clock. ``make views-check`` reads them back
as a top level would: the SDC alone in OpenSTA against the endpoint slacks of
the writing session and of the committed SDC, the LEF placed and routed to in
a small top, and the Liberty and netlist timed at each corner against the
port budgets.

Clocks must be propagated at the top. With ideal clocks OpenSTA removes the
block's internal clock delay from every arc and reports false misses.

Not checked
-----------

* The read-back passed on run 16's views of both revisions, written by make
  from their final databases (``make views-check`` and ``make b1-views`` in
  make signoff); see the run records named in the README.
* The Liberty models hold no derates. The 5% OCV and the macros' 10% derate
  must be applied at the top.
* No top-level DRC, LVS or extraction of the top's wires was run, and no top
  grid was landed on the block's straps.
