B1 stepping
===========

B1 is the metal-only stepping of the base revision ``lopperblade``. It adds a
lag limit on the frames that a run accumulates and a sticky status flag that
records a rejected frame. The base RTL, model, case generator and testbench
stay as they are. ``eco/b1.patch`` holds the change, and make applies it to a
copy in ``build/b1/src``. The layout change is a script on the base's final database
that connects spare cells only (Layout edit, below).

Function
--------

A frame whose peak lag (the signed integer shift before clamping, -32 to 31)
is 4 or more in magnitude on either axis is rejected:

* ``accept_frame`` and the valid flag load as 0, so the frame takes part in no
  product, as current frame or as lag partner, and a binned pair that holds
  it is invalid as current pair and as partner pair.
* It is not counted in ``run_accepted``, in the product counts or in the sum
  count, and it does not count toward ``RUN_FRAMES``.
* Its drift report carries 0 in both flag bits.
* A rejected frame that is decided while a readout is pending or under way
  still counts in ``frames_skipped``, like every frame decided there without
  being accepted.

The limit is on the peak lag and not on the clamped shift. A frame measured at
3.56 pixels has a peak lag of 4 and is rejected, and one at 3.44 pixels has a
peak lag of 3 and is accepted.

Bit [57] of status word 0 is the flag ``shift_rejected``. It is set by every
rejected frame, whether or not a run is active, and cleared only by the core
reset. A fabric reset alone keeps it. The bit is taken when the first status
word is written into the result FIFO, not when the packet is formed. It is the
only field of the status packet taken that late, so a status packet that
waits behind a readout shows the frames rejected while it waited.

Logic change
------------

The peak lags stay in ``u_resampler.latched_lag_x`` and ``latched_lag_y``
from one cycle before the flags load until the next frame's latch. Each axis
decodes its lag b[5:0] into an in-range term ``keep``, and both flags' D nets
are ANDed with the two terms::

    keep = b5 ? (b4 & b3 & b2 & (b1 | b0)) : ~(b4 | b3 | b2)

The gate acts in every cycle, not only at the load. Between loads the flags
already agree with the lags they were loaded with, so it changes nothing
there, and the RTL describes the same next state (the flags clear whenever the
lags are out of range) so that the edited netlist can be proved equal to it.

.. list-table::
   :header-rows: 1

   * - net
     - base
     - B1
   * - D of ``u_resampler.accept_frame``
     - ``accept_request`` at the decision, else held, 0 in reset
     - base D AND ``keep_x`` AND ``keep_y``
   * - D of ``u_resampler.valid_frame``
     - 1 at the decision, else held, 0 in reset
     - base D AND ``keep_x`` AND ``keep_y``
   * - D of one spare SDFHx1 (``shift_rejected``)
     - tied
     - ``rst`` OR NOT(``frame_decided`` AND NOT ``valid_frame`` OR QN)
   * - D of ``u_packet.u_former.fifo_word[57]``
     - bit 57 of the reply, drift and readout words
     - base D OR (``status_select`` AND QN of the spare flop)

The spare flop has only a QN output, so it holds the complement of the flag
and QN is the flag itself. A frame is rejected when the valid flag is 0 in the
cycle after the load, the cycle of ``frame_decided``. The complement of the
valid flag can be taken from the QN pin of its own flop. The spare flop is
already clocked by ``clk_core`` and stitched into its chain, and ``rst`` gives
it the same synchronous reset as every other core flop.

The table assumes that each flop's D net carries the next value, as
``dfflibmap`` maps a flop of the base. Where a D net carries the complement,
the AND with ``keep`` becomes an OR with its complement, and the edit has to
be read from the netlist before it is made.

Gates
-----

Every gate is of a type that each spare cluster holds (``doc/spare_cells.csv``).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - OAI21x1_ASAP7_75t_L
     - 2
     - NOT(b2 AND (b1 OR b0)), one per axis
   * - NAND2x1_ASAP7_75t_L
     - 2
     - NOT(b4 AND b3), one per axis
   * - NOR2x1_ASAP7_75t_L
     - 4
     - the upper and the lower in-range term of each axis
   * - OR2x2_ASAP7_75t_L
     - 3
     - b4 OR b3 for each axis, and ``rst`` into the spare flop's D
   * - INVx1_ASAP7_75t_L
     - 2
     - select of each axis multiplexer (none where the QN net of b5 is used)
   * - AO22x1_ASAP7_75t_L
     - 3
     - the multiplexer of each axis, and the status bit with one input tied high
   * - AND2x2_ASAP7_75t_L
     - 3
     - ``keep_x`` AND ``keep_y``, and the two flag D nets
   * - AOI21x1_ASAP7_75t_L
     - 1
     - set and hold of the flag
   * - SDFHx1_ASAP7_75t_L
     - 1
     - the flag

That is 20 gates and one flop. A cluster holds one OR2, one OAI21 and one
AOI21, and two each of NOR2, AND2 and AO22, so the edit takes at least three
clusters: one beside the lag registers for each axis, and one in the packet
unit for the flag and the status bit.

Layout edit
-----------

``flow/eco_b1.tcl`` makes the edit on the base's final database. It finds each
register by the name that it has in the B1 netlist, and stops if a name is
missing from that netlist or from the database. A flop of the base is an
SDFHx1 that holds its D value, so its QN net carries the complement and the
true value comes from an inverter behind it. The script follows each
register's outputs through inverters and buffers, and it connects a new load
to the net of the wanted polarity that lies nearest the new gates. No
instance number is written into the script.

Each group of gates comes from the nearest cluster that still holds every
kind the group needs. On run 9 these were chosen:

.. list-table::
   :header-rows: 1

   * - group
     - cluster
     - cells
   * - decode of ``latched_lag_x``, ``keep_x`` AND ``keep_y``
     - 61
     - OAI21, NAND2, two NOR2, OR2, AO22, AND2
   * - decode of ``latched_lag_y``, the D nets of ``accept_frame`` and
       ``valid_frame``
     - 51
     - OAI21, NAND2, two NOR2, OR2, AO22, two AND2
   * - flag and status bit 57
     - 83
     - SDFHx1, AOI21, OR2, INV, AO22

These are 19 gates and the flop. They differ from the gate table above in
three ways:

* The multiplexer of each axis takes the QN net of bit 5 as its lower select,
  so neither axis needs an inverter.
* ``status_select`` is used only through its QN net in the base, so one
  inverter makes its true value.
* The AO22 of the status bit takes the old D net on both B inputs in place of
  a tie-high input. The sign-off frozen check counted a connected tie-high
  cell as an added cell (runs/b1-eco.rst).

The spare flop in cluster 83 keeps its clock, scan enable and place in its
chain. Its QN net gains the flag's two loads.

An edited register's D pin moves to a new net driven by the spare AND2 or
AO22, and its old D net feeds that gate. The used spares' inputs leave their
cluster's tie-low net, so that net is routed again as well. These are the 44
nets whose pins change:

* 19 new nets (``b1_*``) between the spares and into the three D pins
* 18 nets that gain a spare input: the twelve lag bits, the QN nets of both
  bit 5 registers and of ``valid_frame``, ``frame_decided``, a branch of the
  core reset and a branch of the ``status_select`` QN net
* the three old D nets and the spare flop's QN net
* the tie-low nets of the three clusters

Their wires are destroyed and routed again on M2 to M7, with every other wire
held and compared with the base (``flow/b1_route.sh``, ``flow/stub_b1.py``).
Each pin of these nets that has a V1 in the base becomes, in a scratch design,
the M2 stub of that V1 in a generated copy of its cell, with the cell's M1 and
the cut as obstructions. The pins that reach M2 inside the cell (the flops' D
and SI) keep that port. The stubs follow three rules, so that every stub end
is one the base drew or one clear of its neighbours:

* A former tie pin's stub is taken as the base drew it (the prewire table).
* Pins of one net whose V1 sit on one M2 track, joined there by one base wire
  with no other net's pin between them, keep that wire whole as the first
  pin's stub; the others leave the scratch route (two touching stubs of one
  net stop the router, and two cut apart leave facing line ends under the
  minimum area) and the splice draws their V1 and pad back onto the wire.
* Any other pin's stub is the base net's M2 within 36 nm of its V1, cut apart
  from other nets' stubs on the track. An end that the base did not draw must
  keep the M2 end-to-end gap (31 nm) to a shape it faces and the corner gap
  (20 nm on both axes, touching counted) and end-of-line keepout (31 nm ahead,
  12.5 nm aside) to one it does not; otherwise the stub grows along the base
  wire, 1 nm at a time, until it does or reaches the base wire's own end. The
  stage lists the stubs grown and any end left unclear, which the sign-off
  routing check then judges.

The router therefore reaches every pin on M2 and draws no V1, and the splice
puts back the base's V1 and stub under each pin. The step fails on
a V1 drawn by the router, an open or unrouted changed net, or a held wire that
differs. No cell is moved, so the base's fillers stay in place and the fill
step adds none. Timing is not read in the edit session, because extraction
there would rewrite every wire.

This needs a V1 on every spare pin that B1 uses, and the base draws none on a
free spare's output. The base flow therefore draws the stubs itself, between
its ECO route and its final stage (``flow/stub_flow.sh prewire``):

* Every free spare output takes a V1 and a short M2 stub on a one-pin net of
  its own (``<instance>_<pin>``, dont_touch). The stub keeps the router's
  M2 side, end and corner gaps to every other shape, with the corner gap
  taken on each axis, as the router's rule check takes it. Where no legal
  place is left between the routed wires, the output keeps none, and the
  stage's report (``8_prewire/prewire.txt``) names it. The chosen clusters'
  pins are placed first, and the stage prints any of their outputs left
  without a stub.
* The stage runs this edit on its own input to find the clusters that B1
  takes. Their tie-low nets are taken up, each tie pin takes a stub that is
  legal against its neighbours as a net of its own, and the tie nets are
  routed again from the stubs with every other wire held. A tie pin with no
  legal stub place is reached by the router with a V1 of its own (the splice
  allows a router V1 there and nowhere else), and the V1 guard then checks
  every V1 of the design against the cells' own; in B1 that pin's stub is
  taken from the base's M2 like any other pin's.

A prewired output counts as free in the edit, and its stub net takes the B1
net's name. An earlier base without the stubs left 43 nets with V1 places
added or dropped, and the [frozen] M1 item failed (runs/b1-eco.rst). The tie
pins of the other clusters keep the base's tie routes, because taking up the
tie nets of all 133 clusters did not converge in batches (the congested
cluster 26 stayed at 4 violations), so a later stepping that uses other
clusters would add V1 places again.

The targets are in ``eco/b1.mk``:

* ``b1-layout`` runs the edit, the route from the stubs, ``flow/eco_b1_final.tcl``
  (fill, database, DEF and netlist) and the GDS stream, into
  ``build/lopperblade_b1``.
* ``b1-layout-check`` runs the B1 sign-off on equiv, frozen, goals and lvs.

Build
-----

``eco/b1.mk`` holds the targets:

* ``b1-source`` copies ``rtl/``, ``model/`` and ``tb/`` to ``build/b1/src``
  and applies the patch.
* ``b1-synth`` runs ``flow/synth.tcl`` unchanged on the patched RTL and writes
  ``build/lopperblade_b1/1_synth.v``, the netlist of the B1 configuration.
* ``b1-cases`` writes ``tests/cases_b1`` with the patched generator.
* ``b1-function`` runs the B1 sign-off on lock, design, bench, coverage and
  mutants.
* ``b1-four-state`` runs the four-state reset check on B1's final netlist.

``eco/lopperblade_b1.json`` is the design file of the stepping. It names the
copy under ``build/``, so these targets need ``BUILD`` at its default.
``signoff/lopperblade_b1.toml`` includes the same locked limits and supply
points as the base, and its [frozen] table holds the ports, placement, base
layers, clock tree, pins and outline, with M1, against
``build/lopperblade/9_final.odb``. Its own goals keep the added, removed,
moved and resized cells at 0.

Bench
-----

The B1 bench is the base testbench with three changes:

* It reads its cases from ``tests/cases_b1`` (``tests/cases_b1/README.rst``).
* The check that bit 57 of a status packet is 0 is replaced by one that the
  bit is 1 once a drift report of a rejected frame has arrived, until the next
  core reset.
* Every drift report must have its valid flag clear exactly when a peak lag
  is 4 or more in magnitude, and an accepted frame must be valid.

The runs are those of the base. ``limits`` gains the stepping's part: frames
at peak lags -4, -3, 3 and 4 on each axis, with shifts between 3 and 4 pixels,
the flag read before and after the first rejected frame, and the flag after a
fabric reset alone and after a core reset alone, each read in the first cycle
after the reset.

Runs
----

The patch was made again on the testbench of commit 8ac6649, which adds a
slow fabric pass to ``backpressure``, and ``eco/lopperblade_b1.json`` takes
that run's plusargs. The RTL, model and cases of the patch did not change.
The runs below were made on the copy that ``make b1-source`` wrote from that
patch, each signoff run into its own folder under ``build/s9_b1/``.

.. list-table::
   :header-rows: 1

   * - command
     - folder
     - result
   * - ``signoff run signoff/lopperblade_b1.toml --only
       lock,design,bench,coverage,mutants -j 3``
     - ``b1_function2``
     - lock and design pass, bench 16 of 16 items (``FIGURE frame_cycles``
       512, ``FIGURE latency_cycles`` 241), coverage 100% of 1,267 lines and
       547 branches, mutants 30 of 30 (1 proved equivalent) and 19 of 20 in
       control logic, 7 min 59 s in all. The survivor is the base's
       ``readout_sequencer`` one in ``runs/mutants.rst``, and no mutant of
       the draw fell in the B1 lines.
   * - ``signoff run signoff/lopperblade_b1.toml --only size``
     - ``b1_size``
     - 98,597 synthesized cells (90,983 without buffers and ties), against
       98,427 for the base in ``runs/signoff.csv``
   * - ``signoff run signoff/lopperblade_b1.toml --only gatesim -j 3``
     - ``b1_gatesim2``
     - all 12 runs pass on ``build/lopperblade_b1/1_synth.v`` from three
       random starts and from all ones (303 s). The check failed as a whole
       because no B1 final netlist existed at that run.
   * - ``make b1-four-state``
     - (prints only)
     - PASS, ``res_valid``, ``res_last`` and ``scan_out`` known after reset,
       the status packet and the identity reply word for word. The target
       then ran the harness on the patched RTL; it now runs on B1's final
       netlist, where ``scan_out`` fails (design review, P6)
   * - ``signoff run signoff/lopperblade.toml --only bench -j 3``
     - ``base_bench2``
     - the base bench on the base RTL at commit 78a4558, 16 of 16 items,
       512 and 241 as before

The first patch, on the testbench of 8e3b40c, gave the same bench and
coverage results (``b1_function``) and 29 of 30 mutants with the base's two
survivors (``b1_mutants``).

``make b1-synth`` took 239 s and gives one more flop than the base
(``u_packet.u_former.shift_rejected``). The resampler grows by 148 cells and
the packet former by 22, far more than the 20 gates of the edit, because ABC
maps the changed modules afresh. This netlist serves only as the reference for
the equivalence check of the edited layout.

The bench of the first patch was also built with ``verilator --binary`` on
six wrong designs and run on ``limits`` alone. Each run failed, on the first check that the fault
reaches:

.. list-table::
   :header-rows: 1

   * - design
     - failure
   * - base RTL
     - word 0: valid flag 1 with peak lags 4 and 4
   * - lag limit at 5
     - word 0: valid flag 1 with peak lags 4 and 4
   * - only ``accept_frame`` gated
     - word 0: valid flag 1 with peak lags 4 and 4
   * - flag never set
     - word 1: lag limit flag clear after a rejected frame's drift report
   * - flag also cleared by the fabric reset
     - word 3615: lag limit flag clear after a rejected frame's drift report
   * - flag set by every decided frame
     - word 3625: expected ``02800000000000004``, got ``02a00000000000004``

Not run on these functional runs: gate simulation of the final netlist,
structure, crossings, timing and the decks of B1. Equivalence and the
[frozen] table ran on the layout edit (Layout edit, below). The scan shift simulation
has not been run on B1 either.
