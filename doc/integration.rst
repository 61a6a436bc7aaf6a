Lopperblade-XPC integration note
================================

Lopperblade-XPC is one flat ASAP7 block of 309.7 x 193.6 um with 12 SRAM
macros, signals on M1 to M7 and its supply grid on M8 and M9. The ASIC places
four copies. This note gives what the chip level needs to place, feed, clock
and time the block. Ports and their protocols are in the interface note; the
floorplan and grid are in the physical design note.

Ports and budgets
-----------------

A port budget is the outside delay, the time that the top level takes
between the block's pin and a register of its own. For an input it runs from
the launching clock edge to the pin, and for an output from the pin to the
capturing register, whose setup is part of it. Both count from the mean
arrival of the port's clock at the block's registers, not from the clock
pin. The block's share is what remains of the period after the outside delay
and the setup uncertainty. Sign-off timed that share at ss, tt and ff with
the 5% OCV derates, a BUFx4_ASAP7_75t_R driver on every input and 10 fF on
every output.

At an input the share runs from the pin to the capturing register and
contains that register's setup time. At an output it runs from the launching
edge to the pin and contains the launching register's clock-to-output delay.
A port register whose clock arrives early (at an input) or late (at an
output) against the mean also loses the difference from the share, and
sign-off holds the port registers close to the mean. ``res_ready`` has no
port flop, so its share ends at the output register whose next load it
selects.

In the hand-off constraints each budget is a ``set_input_delay`` or
``set_output_delay`` with ``-max`` at the outside delay and ``-min 0``,
against ``-clock clk_core`` or ``-clock clk_fabric`` with a
``-reference_pin`` at the clock pin of the register nearest the mean arrival
(chosen at ss). The Liberty models carry only the block's side. An input has
``setup_rising`` and ``hold_rising`` checks and an output a ``rising_edge``
arc, each related to its clock pin, and each clock pin has a
``min_clock_tree_path`` and a ``max_clock_tree_path``. A top level that times
with the models adds the middle of those two to an input delay and takes it
off an output delay, as the read-back in Views below does.

The figures below are those of the func mode's and the shift mode's
constraints. The 440, 560 and 600 ps of the pixel and result ports are the
specification's port limits, which sign-off holds those constraints to, and
the scan ports' delays are the project's own. The setup uncertainty is 3% of
the period (29.3 ps on ``clk_core``, 37.5 ps on ``clk_fabric`` in the func
mode, 300 ps on both clocks in the shift mode).

.. list-table:: Functional mode (``clk_core`` 976.5625 ps, ``clk_fabric`` 1,250 ps)
   :header-rows: 1

   * - ports
     - edge
     - timed against
     - outside delay, max / min
     - block's share for setup
   * - ``px_valid``, ``px_data``
     - west, middle
     - ``clk_core``
     - input delay 440 / 0 ps
     - 976.5625 - 440 - 29.3 = 507.26 ps, pin to capturing register
   * - ``scan_in[0]`` to ``[6]``
     - south, middle
     - ``clk_core``
     - input delay 440 / 0 ps
     - 976.5625 - 440 - 29.3 = 507.26 ps, pin to capturing register
   * - ``scan_out[0]`` to ``[6]``
     - south, middle
     - ``clk_core``
     - output delay 600 / 0 ps
     - 976.5625 - 600 - 29.3 = 347.26 ps, launching edge to pin
   * - ``res_ready``
     - east, middle
     - ``clk_fabric``
     - input delay 560 / 0 ps
     - 1,250 - 560 - 37.5 = 652.5 ps, pin to capturing register
   * - ``scan_in[7]``
     - south, middle
     - ``clk_fabric``
     - input delay 560 / 0 ps
     - 1,250 - 560 - 37.5 = 652.5 ps, pin to capturing register
   * - ``res_valid``, ``res_data``, ``res_last``
     - east, middle
     - ``clk_fabric``
     - output delay 600 / 0 ps
     - 1,250 - 600 - 37.5 = 612.5 ps, launching edge to pin
   * - ``scan_out[7]``
     - south, middle
     - ``clk_fabric``
     - output delay 600 / 0 ps
     - 1,250 - 600 - 37.5 = 612.5 ps, launching edge to pin
   * - ``scan_en``
     - south, middle
     - none, held at 0
     - none
     - not timed
   * - ``rst_core_n``, ``rst_fabric_n``
     - south, middle
     - none, asynchronous
     - none
     - 976.5625 ps from the pin to the reset synchronizers and the first
       flops behind them, clock latency ignored, no hold check
   * - ``clk_core``, ``clk_fabric``
     - south, middle
     - clock sources
     - none
     - none

.. list-table:: Shift mode (both clocks 10,000 ps)
   :header-rows: 1

   * - ports
     - timed against
     - outside delay, max / min
     - block's share for setup
   * - ``scan_in[0]`` to ``[6]``
     - ``clk_core``
     - input delay 2,500 / 0 ps
     - 10,000 - 2,500 - 300 = 7,200 ps, pin to capturing register
   * - ``scan_out[0]`` to ``[6]``
     - ``clk_core``
     - output delay 2,500 / 0 ps
     - 10,000 - 2,500 - 300 = 7,200 ps, launching edge to pin
   * - ``scan_in[7]``
     - ``clk_fabric``
     - input delay 2,500 / 0 ps
     - 10,000 - 2,500 - 300 = 7,200 ps, pin to capturing register
   * - ``scan_out[7]``
     - ``clk_fabric``
     - output delay 2,500 / 0 ps
     - 10,000 - 2,500 - 300 = 7,200 ps, launching edge to pin
   * - ``px_valid``, ``px_data``
     - ``clk_core``
     - input delay 440 / 0 ps
     - 10,000 - 440 - 300 = 9,260 ps, pin to capturing register
   * - ``res_ready``
     - ``clk_fabric``
     - input delay 560 / 0 ps
     - 10,000 - 560 - 300 = 9,140 ps, pin to capturing register
   * - ``res_valid``, ``res_data``, ``res_last``
     - ``clk_fabric``
     - output delay 600 / 0 ps
     - 10,000 - 600 - 300 = 9,100 ps, launching edge to pin
   * - ``scan_en``
     - none, held at 1
     - none
     - bounded to one core period at the clock gates in the hand-off
       constraints (Views below)
   * - ``rst_core_n``, ``rst_fabric_n``
     - none, asynchronous
     - none
     - as in functional mode

Hold has the same terms in both modes. Every minimum outside delay is 0 and
the hold uncertainty is 8 ps on both clocks. At an input the data must
therefore take at least the capturing register's hold time plus 8 ps from
the pin to that register, and at an output the pin must not change until
8 ps after the launching edge at the mean arrival.

Clocks
------

``clk_core`` runs at 1.024 GHz and ``clk_fabric`` at 800 MHz or slower,
asynchronous to each other. Each has a tree of its own from its pin on the
south edge. The top's clock spine must deliver both pins with the latency
that the block's views carry, so that the port budgets hold.

The insertion and skew of the block's trees on run 20's final database,
with extracted parasitics and without derates, from ``make clock-check``
(one session for each mode and corner; both modes give the same figures):

.. list-table::
   :header-rows: 1

   * - clock
     - ss: insertion max / mean, skew (ps)
     - tt
     - ff
   * - ``clk_core``
     - 286.9 / 265.6, 68.6
     - 237.1 / 211.2, 63.7
     - 213.3 / 183.5, 63.3
   * - ``clk_fabric``
     - 145.1 / 138.7, 10.4
     - 121.0 / 114.7, 10.2
     - 109.6 / 103.1, 10.6

The port budgets count from the mean arrival at the port registers, so the
spine's latency to each clock pin must match across the four copies within
the top's own skew budget; the block's own targets (350 ps insertion, 80 ps
skew at every corner) hold. The 12 macro clock pins arrive 47.3 ps ahead of the
register mean down to 1.9 ps behind it at ss.

Resets
------

Both resets are asynchronous, active low, and released through synchronizers
inside the block. Each must be held low for at least 16 cycles of each clock
(20 ns at the nominal clocks). They may be asserted together and in any
order.

Scan
----

Eight chains of 18,753 flops in all, the end flops included (run 20), run
from ``scan_in[i]`` to ``scan_out[i]``, clocked by both clocks at 100 MHz
with ``scan_en`` at 1. ``make scan-shift`` flushes every chain of the final
netlist, and its chain file lists the flops of each chain in shift order.

With ``scan_en`` at 0, each ``scan_out[i]`` is driven by its chain's end
flop, whose D is tied low, so the pin reads 1 from the first edge of the
chain's clock. The four-state check finds every ``scan_out`` bit known
after reset on run 20's final netlists of the base and B1.

Power
-----

The block is fed from the ASIC's top grid at M9 points on an array of 40 um
pitch per rail, starting 20 um from the south and west edges, each point on
the nearest M9 strap of its net. The sign-off configuration holds these
points. The block's static drop must stay within 3% per rail from the feed
points; run 20's release sign-off gives 2.02% (14.1 mV) on VDD and 2.26%
(15.8 mV) on VSS. Its share of the chip's budget is this 3%, and the top
grid's drop to the feed points adds to it.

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

* The read-back passed on run 20's views of both revisions, written by make
  from their final databases (``make views-check`` and ``make b1-views`` in
  make signoff); see the run records named in the README.
* The Liberty models hold no derates. The 5% OCV and the macros' 10% derate
  must be applied at the top.
* No top-level DRC, LVS or extraction of the top's wires was run, and no top
  grid was landed on the block's straps.
