Views read back on runs 8 and 9, and the XOR through M1
=======================================================

We read run 8's hand-off views back as a top level would, wrote the hand-off
SDC of each mode so that it sources nothing, and checked the XOR script on
run 8's GDS. Every session ran on copies of run 8's files (the GDS and final
database of commit 1fc561a, the views written at commit 59eb078) in a
scratch folder, with at most three threads. The scripts are
``scripts/xor_front.py``, ``flow/views.tcl`` and ``flow/endpoints.tcl``, and
the top level in ``tests/top/``. No B1 GDS existed then, so the XOR was run
only against copies of the base (from run 15 on it compares the real B1).
On run 9 the cause of the shift SDC leaving 24,081 endpoints unconstrained
when read alone was found, and the way it is written changed, so that both
modes now read alone as cleanly as sign-off reads them.

XOR through M1
--------------

``scripts/xor_front.py BASE.gds B1.gds TOPCELL`` reads both files with
KLayout and XORs them flat over the whole top cell, in 20 um tiles on three
threads. It takes every GDS layer and datatype except M2 to M9 and V1 to V9
(GDS layers 20, 21, 25, 30 to 95 in the kit's ``asap7.lyp``), so the front-end
layers (well 1, fin 2, Gate 7, GCut 10, Active 11, the selects 12 and 13, LIG
16, LISD 17), V0 (18), M1 (19), the implant and marker layers (88, 97, 98), the
cell boundary (100) and the die area (235) are all compared. Texts on these
layers (the pin labels on 1/251, 3/251 and 19/251) are compared by string and
position. The script fails with one line per differing layer, and also when
a file or the top cell is missing, or when one of the drawn layers 1, 2, 7,
10, 11, 12, 13, 16, 17, 18 and 19 is empty in either file.

The bad copy moves the lowest M1 rail of the top cell by 0.072 um in y:

.. code-block:: python

   import klayout.db as db

   layout = db.Layout()
   layout.read("../base.gds")
   top = layout.cell("lopperblade")
   shapes = top.shapes(layout.layer(19, 0))
   shape = min(shapes.each(), key=lambda s: (s.bbox().bottom, s.bbox().left))
   print("moved", shape.to_s(), "by 0.072 um in y")
   shape.transform(db.Trans(0, 288))
   layout.write("b1_moved.gds")

It printed ``moved path (46440,5400;69768,5400) w=72 bx=0 ex=0 r=false
props={1=>VSS} by 0.072 um in y`` (30 s, 1.1 GB). Both XOR runs were started as
``env HOME=$(mktemp -d) python3 scripts/xor_front.py ../base.gds B1.gds
lopperblade``:

.. list-table::
   :header-rows: 1

   * - B1 input
     - time
     - peak memory
     - exit
     - result lines
   * - ``cp`` of the base
     - 352 s
     - 2.0 GB
     - 0
     - ``same 19/0 M1: base 3205146 shapes 0 texts, revision 3205146 shapes 0 texts``,
       ``XOR PASS: 19 layers through M1 equal``
   * - one M1 rail moved
     - 389 s
     - 2.0 GB
     - 1
     - ``DIFF 19/0 M1: 1 polygons, 0.104976 um2, base 3205146 shapes 0 texts, revision
       3205146 shapes 0 texts, first at (11.6100, 1.4130) um``,
       ``XOR FAIL: 1 of 19 layers through M1 differ or are empty``

The difference is the rail at its new place only (5.832 x 0.018 um), because
the cells' own M1 rails still cover its old place. The flat XOR takes about
4.5 min of each run and reading the two files most of the rest. The largest
flat layer is the fin layer with 10,076,740 shapes. On small layouts written for
the purpose the script also failed on a missing file, a missing top cell,
a LISD layer left out of either file, and one added M1 text.

Hand-off SDC
------------

``make views`` copies ``constraints/*.sdc``, which source
``/opt/signoff/sdc.tcl``. A ``constraints`` session of ``flow/views.tcl``
now writes each mode's SDC in their place. It reads the ss Liberty, the final
database and its ss SPEF, reads the mode's SDC as sign-off does (``scan_en`` held by the
mode, ``::clock_tree_built`` set from the tree) and writes it back with
``write_sdc``. The port budgets then stand as plain ``set_input_delay`` and
``set_output_delay`` with a ``-reference_pin``, the clocks are propagated,
``crossings.sdc`` is folded in, and nothing is sourced. The same session
writes the clocks and the setup and hold slack of every endpoint as read from
the committed SDC (``views_MODE_endpoints.txt`` in the reports folder).
We started the two sessions by hand, as ``VIEW=constraints MODE=func openroad
-no_init -exit flow/views.tcl`` with make's exported settings and
``THREADS=3``.

.. list-table::
   :header-rows: 1

   * - mode
     - time, peak memory
     - lines
     - reference registers (chosen at ss)
   * - func
     - 117 s, 2.3 GB
     - 4,556
     - ``u_packet.u_fifo.g_entry[31].stored[24]$_DFF_P_/CLK`` for clk_core,
       ``u_packet.u_stream.res_last$_SDFFE_PP0P_/CLK`` for clk_fabric
   * - shift
     - 93 s, 2.1 GB
     - 4,556
     - ``u_resampler.line[211]$_DFF_P_/CLK`` for clk_core, the same clk_fabric
       register

Both sessions were run twice, before and after a last edit of the script's
layout, and wrote the same SDC and reference files byte for byte. The table
gives the second runs. The ``timing`` session of the restructured script
wrote the ss Liberty again (173 s, 2.4 GB), byte for byte the same as run 8's.

Note that the reference register is picked from the ss timing alone, while a
sign-off session picks it at its own corner. The delay still counts from that
register's clock arrival at every corner.

``tests/top/sdc_alone.tcl`` reads the written SDC in OpenSTA 3.1 (``sta``)
with the kit's ss Liberty, the hand-off netlist and the ss SPEF. Any
``source`` in the SDC fails the read. It then runs ``check_setup`` and
compares every clock and every endpoint's slack with the reference file, with
0.05 ps of tolerance.

.. list-table::
   :header-rows: 1

   * - SDC read
     - time, peak memory
     - exit
     - result
   * - func, as written
     - 107 s, 1.4 GB
     - 0
     - ``func: 2 clocks, 39616 endpoints (760 without any check), largest slack
       difference 0.00 ps``, ``SDC ALONE PASS func``
   * - shift, as written
     - 82 s, 1.2 GB
     - 1
     - ``Warning: There are 24081 unconstrained endpoints.``, ``shift: 2 clocks,
       39616 endpoints (33320 without any check), largest slack difference 0.00
       ps``, ``SDC ALONE FAIL shift``
   * - func, the old copy that sources /opt/signoff/sdc.tcl
     - 55 s, 0.9 GB
     - 1
     - ``SDC ALONE FAIL func: Error: func.sdc.copied, 1 the SDC sources
       /opt/signoff/sdc.tcl``
   * - func, with the two delays of ``res_data[5]`` taken out
     - 107 s, 1.4 GB
     - 1
     - ``Warning: There is 1 unconstrained endpoint.``, ``FAIL endpoint
       res_data[5]: slack unconstrained unconstrained, expected 460.99
       116.58``, ``SDC ALONE FAIL func``

In both modes the written SDC gives exactly the committed SDC's clocks and
slacks. The 760 endpoints without any check in func are the same in both
files. Those we looked at are inputs of gates that a tie cell holds at a
constant, such as ``_098195_/A2`` of an AO21 whose A1 is tied low.

Shift mode fails on its own constraints, not on the writing. OpenSTA finds
24,081 unconstrained endpoints with the written SDC, and the same number when
the committed ``constraints/shift.sdc`` is read in ``sta`` on the same
netlist with ideal clocks. They are D and SI pins across the design and
``scan_out[0]`` to ``[5]``, while ``scan_out[6]`` and ``[7]`` are timed. A
register such as ``g_lag[0].u_lag.addr[0][19]$_DFF_P_`` has clk_core on its
clock pin and an enabled CLK to QN arc, yet OpenSTA reports no path from it.
Run 8's sign-off found 0 unconstrained endpoints in shift mode (item
``endpoints/shift`` of ``constrained``). The cause was found on run 9 and is
given in the next section.

Shift-mode SDC on run 9
-----------------------

Every session below ran on copies of run 9's final database and netlist in a
scratch folder, with make's exported settings and one or two threads, and
with ``flow/views.tcl``, ``flow/endpoints.tcl`` and ``tests/top/sdc_alone.tcl``
as committed with this record. Run 9's own views folder was written at 13:45,
before the final database was written again at 18:37, and its netlist and
SPEF no longer match that database (the netlist written again has 141 lines
more, and the old SPEF gave 160 ``STA-1651`` warnings of macro pins on other
nets). A first
read-back on them differed from the writing session by up to 79.69 ps at macro
pins. The ``abstract`` (36 s) and ``parasitics`` (97 s) sessions therefore
wrote the netlist and SPEF again, and every figure below is from those.

The cause is the kit's clock gate model, not the port budgets. The shift
SDC holds ``scan_en`` at 1 with ``set_case_analysis`` on the port, and the
constant reaches the SE pins of the 18,758 scan flops and of the 69 ICG
clock gates. The kit's ICG cells give CLK to GCLK as a plain rising arc and a
falling arc under ``when : "(ENA) + (!ENA * SE)"``. With SE at 1 OpenSTA takes
the condition as true and disables the plain arc (``report_disabled_edges``
lists ``g_lag[0].u_lag.u_gate.u_icg CLK GCLK constant SE=1``), so only the
falling clock edge passes a gate. No register behind a gate then has a
rising edge, and none of its D and SI pins is checked nor does any path start
from it. In functional mode SE is 0, the condition reduces to ENA and the
plain arc stays, which is why func was clean.

Sign-off does not add anything to the SDC from its configuration. By
``signoff help timing`` a ``[[timing.port]]`` entry is a limit that the
committed SDC must meet: its ``-min`` at most the first value of
``input_ns`` or ``output_ns``, its ``-max`` at least the second, a driver no
stronger than ``driver`` and a load no lighter than ``load_ff``, checked by
the ``sdc`` items ``input_delay``, ``output_delay``, ``driver`` and ``load``
of each mode. The constraints that run 9's sign-off read in shift mode at ss
(its ``effective.sdc``) hold the same 4,556 lines as the SDC our session
wrote from ``constraints/shift.sdc``, with the same ``set_case_analysis 1``
on ``scan_en``, and differ only in the time unit and the clk_core reference
register. Sign-off reaches 0 unconstrained endpoints because it reads its own
copy of the kit's SEQ Liberty, in which the falling arc of the ICG cells has
no condition. We copied nothing from it and did not edit the kit's Liberty.

Every entry of ``signoff/lopperblade.limits.toml`` and of
``signoff/lopperblade.toml`` is therefore already met by a line of the
committed SDC, and the hand-off SDC carries that line as written back by the
timer. None needed a translation, and no generator was written, because plain
delays from the TOML files would count from the clock edge and not from the
mean register arrival, and would replace the budgets that sign-off checked.

.. list-table::
   :header-rows: 1

   * - entry (file)
     - modes
     - SDC lines that meet it
   * - ``px_*``, input 0 to 0.44 ns (limits)
     - func
     - ``set_input_delay`` -min 0, -max 440 from the mean clk_core arrival
   * - ``res_ready``, input 0 to 0.56 ns (limits)
     - func
     - ``set_input_delay`` -min 0, -max 560 from the mean clk_fabric arrival
   * - ``res_*``, output 0 to 0.6 ns (limits)
     - func
     - ``set_output_delay`` -min 0, -max 600 on ``res_valid``, ``res_last``,
       ``res_data``, from the mean clk_fabric arrival
   * - ``scan_in*``, input 0 to 0.44 ns (ours)
     - func
     - -max 440 on ``scan_in[0]`` to ``[6]`` (clk_core), 560 on
       ``scan_in[7]`` (clk_fabric)
   * - ``scan_out*``, output 0 to 0.6 ns (ours)
     - func
     - -max 600 on all eight, by the clock of each chain
   * - ``scan_in*``, ``scan_out*``, 0 to 2.5 ns (ours)
     - shift
     - -max 2500 in and out, by the clock of each chain
   * - ``px_*``, ``res_ready``, ``res_*`` (ours)
     - shift
     - 440, 560 and 600 ps as in func
   * - ``driver`` BUFx4_ASAP7_75t_R on every entry that has one
     - both
     - ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R`` on ``[all_inputs]``,
       clocks, resets and ``scan_en`` included
   * - ``load_ff = 10``
     - both
     - ``set_load 10`` on ``[all_outputs]``. The inputs that the limits give a
       load (``px_*``, ``res_ready``) have none in the SDC, which the
       ``load`` items of sign-off pass in both modes.

Fix. After the committed SDC is read and its endpoint slacks written
(``views_MODE_committed_endpoints.txt``), the ``constraints`` session walks
the ``scan_en`` tree through its buffers and inverters and fails on any load
other than a scan flop's or a clock gate's SE pin. Where the gates' SE is
held at 1, it removes the case analysis from the port, sets it on the 18,758
scan flop SE pins, and times ``scan_en`` into the 69 gate test pins with the
bound that ``func.sdc`` gives it in the flow (``set_input_delay 0`` on
clk_core, ``set_max_delay 976.5625 -ignore_clock_latency`` to those pins,
``set_false_path -hold``). OpenSTA keeps the endpoints of its first update,
so the session builds the graph again (``sta::network_changed_non_sdc``) and
reads the SPEF again before it writes the SDC's slacks. The shift SDC grows
from 4,556 to 23,386 lines with the pin case analysis. The func SDC is not
touched and came out byte for byte as before.

``tests/top/sdc_alone.tcl`` now also reads the committed SDC's slacks. Against
the writing session every slack must agree to 0.05 ps, while an endpoint
without any check may be listed by one session alone (OpenROAD and OpenSTA
list the pins behind constants differently). Against the committed SDC a
slack may only fall and an endpoint may gain a check.

.. list-table::
   :header-rows: 1

   * - SDC read alone in ``sta``
     - time, peak memory
     - exit
     - result
   * - func, as written
     - 97 s, 1.4 GB
     - 0
     - check_setup clean, ``func: read alone, 39616 endpoints, 760 without
       any check``, largest slack difference 0.00 ps from both references,
       ``SDC ALONE PASS func``
   * - shift, as written before (case analysis on the port)
     - 66 s, 1.2 GB
     - 1
     - ``Warning: There are 24081 unconstrained endpoints.``, ``shift: read
       alone, 39616 endpoints, 33320 without any check``, 0.00 ps from the
       committed SDC, ``SDC ALONE FAIL shift``
   * - shift, as written now
     - 97 s, 1.4 GB
     - 0
     - check_setup clean, ``shift: read alone, 40020 endpoints, 1095 without
       any check``, 0.00 ps from the writing session, ``against the committed
       SDC, 32629 endpoints without any check there have one here, 286 have a
       lower slack, the others differ by 0.00 ps at most``, ``SDC ALONE PASS
       shift``
   * - shift, with the two ``set_output_delay`` of ``scan_out[3]`` taken out
     - 88 s, 1.4 GB
     - 1
     - ``Warning: There is 1 unconstrained endpoint.``, ``FAIL endpoint
       scan_out[3]: slack unconstrained unconstrained, expected 7070.97
       101.89``, ``SDC ALONE FAIL shift``

The 760 endpoints without any check in func are the tie-held gate inputs
described above. Shift leaves the same 760 and 335 more, the outputs of the
``scan_en`` buffers whose only loads are now constant SE pins. None of them
is unconstrained to ``check_setup``. The 32,629 endpoints that gain a check
are 32,560 D and SI pins behind the gates and the 69 gate test pins (setup
slack 214.75 ps at the least). The 286 lower slacks are D pins that paths from
the gated registers now reach, such as
``g_lag[0].u_lag.product_count[12]$_SDFFE_PP0P_/D`` at 9,051.93 ps in place of
9,092.07 ps. No slack rose.

We compared the slacks of the SDC read alone with those in run 9's sign-off
report at ss (``timing/MODE/SS``, the least slack of each endpoint and side).

.. list-table::
   :header-rows: 1

   * - mode
     - sign-off endpoints
     - timed here
     - slacks compared
     - largest difference
   * - func
     - 38,856
     - all
     - 77,692
     - 0.005 ps
   * - shift, as written now
     - 38,856
     - all
     - 77,692
     - 0.94 ps
   * - shift, from the committed SDC in our session
     - 38,856
     - 6,296
     - 12,572
     - 8,493 ps

The 0.94 ps of shift mode lies on the port paths, such as
``u_ingest.input_data[11]$_DFF_P_/D`` at 9,045.87 ps against 9,044.93 ps.
Our session picks the clk_core reference register while the gated
registers are still without a clock, so it chose
``u_resampler.line[199]$_DFF_P_`` where sign-off chose
``u_packet.u_fifo.g_entry[19].stored[40]$_DFF_P_``. The last row shows how
far the committed SDC read with the kit's Liberty was from sign-off: the FIFO
word crossing into ``u_packet.u_stream.skid_word[48]`` kept only the 10 ns
period (9,110.92 ps of slack), because the gated FIFO entries launched
nothing, where sign-off bounds it to one core period (617.60 ps).

The walk of the ``scan_en`` tree was seen to fail once. On a copy of the final
database with one AND2x2_ASAP7_75t_R added on the ``scan_en`` net, the shift
session stopped with ``[ERROR FLW-0082] scan_en reaches extra_scan_en_load/A
of a AND2x2_ASAP7_75t_R`` (95 s) and wrote no SDC. On a copy with an
INVx1_ASAP7_75t_R put between ``scan_en`` and the SE pin of the spare flop
``spare_132_flop_17``, it stopped with ``[ERROR FLW-0083] scan_en leaves scan
flop SE pins at 0 1`` (151 s). A second shift session on
the real database wrote both endpoint files byte for byte again, and the same
SDC except for the order of the two ``fakeram_256x128`` derate lines.

With the netlist and SPEF written again, we also wrote the three Liberty
models (207, 186 and 208 s, 2.4 GB each) and ran the rest of the read-back
on run 9's views. ``tests/top/floorplan.tcl`` passed as on run 8 (71 s, 0.9
GB, 107 nets routed, 0 violations), and ``tests/top/timing.tcl`` passed at
every corner.

.. list-table::
   :header-rows: 1

   * - worst slack on run 9's views (ps)
     - ss
     - tt
     - ff
   * - setup, ``px_*`` inputs
     - 238.5
     - 339.6
     - 392.4
   * - hold, ``px_*`` inputs
     - 120.3
     - 73.7
     - 44.1
   * - setup, ``res_ready``
     - 172.6
     - 321.2
     - 394.5
   * - hold, ``res_ready``
     - 166.6
     - 106.3
     - 74.6
   * - setup, ``res_*`` outputs
     - 426.4
     - 484.6
     - 518.3
   * - hold, ``res_*`` outputs
     - 98.8
     - 65.4
     - 45.3
   * - setup, ``scan_in``
     - 282.6
     - 352.8
     - 392.5
   * - hold, ``scan_in``
     - 71.8
     - 54.8
     - 43.3
   * - setup, ``scan_out``
     - 64.4
     - 143.5
     - 186.4
   * - hold, ``scan_out``
     - 76.6
     - 48.3
     - 32.0
   * - resets
     - 981.1
     - 986.0
     - 987.8

A top level that reads the shift SDC with the kit's Liberty and holds
``scan_en`` at 1 on its own port meets the same fault, since the constant
then reaches the gates from above. It must leave the gates' SE pins free, as
our SDC does, or use an ICG model whose rising arc has no condition.

Top level
---------

``tests/top/lopperblade_top.v`` holds one ``lopperblade`` instance with every
port taken to a top-level port of the same name.

``tests/top/floorplan.tcl`` reads the kit's technology LEF and the block's
LEF in OpenROAD, places the block at (17.28, 17.28) um in a 344.304 x 228.150
um die (17.28 um is a multiple of every track pitch of the kit), places the
top pins on M4 and M5, and routes the 107 nets on M2 to M7. It checks that
the master is a block, that every signal pin lies on its documented edge on
a signal layer, that VDD and VSS connect, and that every block pin reaches a
top-level port.

.. list-table::
   :header-rows: 1

   * - LEF read
     - time, peak memory
     - exit
     - result
   * - as written
     - 80 s, 0.9 GB
     - 0
     - ``block lopperblade: class BLOCK, 309.744 x 193.590 um, 109 pins``,
       ``signal pins by edge: south 21 west 19 east 67``, ``detailed route: 107
       nets routed, 0 without routing, 0 violations``, ``TOP FLOORPLAN PASS``
   * - ``px_data[0]`` moved to the east edge
     - 3 s, 0.4 GB
     - 1
     - ``FAIL pin px_data[0] on edge {east}, expected west``, then the router
       stopped with ``[ERROR DRT-0073] No access point for
       u_block/px_data[0]``

``tests/top/timing.tcl`` reads the block's Liberty of one corner and the
kit's buffer library in ``sta``, one session per corner, with
``tests/top/lopperblade_top.sdc``: the block's clocks and uncertainties,
``scan_en`` at 0, BUFx4_ASAP7_75t_R drivers, 10 fF loads, 5% early and late
derates, and the port budgets of ``signoff/lopperblade.limits.toml`` and the
sign-off configuration's functional ``[[timing.port]]`` entries. A budget
counts from the mean clock arrival at the block's registers. The model gives
only the earliest and latest arrival (``min_clock_tree_path`` and
``max_clock_tree_path``), so the outside is clocked at their middle. Each
session runs a full ``check_setup``, which was clean at every corner.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - ss
     - tt
     - ff
   * - clk_core insertion, earliest to latest (middle)
     - 262.3 to 384.0 (323.2)
     - 201.6 to 297.9 (249.7)
     - 168.7 to 252.3 (210.5)
   * - clk_fabric insertion, earliest to latest (middle)
     - 140.4 to 174.3 (157.4)
     - 111.5 to 139.5 (125.5)
     - 96.9 to 122.0 (109.5)
   * - setup, ``px_*`` inputs (440 ps)
     - 238.8
     - 339.8
     - 392.6
   * - hold, ``px_*`` inputs
     - 120.5
     - 73.9
     - 44.2
   * - setup, ``res_ready`` (560 ps)
     - 172.5
     - 321.2
     - 394.5
   * - hold, ``res_ready``
     - 166.7
     - 106.3
     - 74.6
   * - setup, ``res_*`` outputs (600 ps)
     - 426.3
     - 484.6
     - 518.3
   * - hold, ``res_*`` outputs
     - 98.9
     - 65.4
     - 45.3
   * - setup, ``scan_in`` (440 ps)
     - 283.0
     - 353.1
     - 392.7
   * - hold, ``scan_in``
     - 45.2
     - 32.9
     - 23.3
   * - setup, ``scan_out`` (600 ps)
     - 64.3
     - 143.4
     - 186.3
   * - hold, ``scan_out``
     - 76.9
     - 48.5
     - 32.1
   * - resets (one core period)
     - 981.5
     - 986.2
     - 987.9

Every session took under 0.2 s and 40 MB. With the ss Liberty's setup value
of ``px_data[2]`` raised by 300 ps the ss session failed with ``setup ss px
slack -18.4 ps`` and ``TOP TIMING FAIL ss: 1``.

Two things matter to whoever times the block at the top:

* The clocks must be propagated. Our first ss session used ideal clocks, and
  OpenSTA then took the model's clock tree delay off every arc (``-262.3
  macro clock tree delay`` on the capture side, the clk_fabric tree off every
  output), which gave -23.5 ps of setup at ``px_data[2]`` and -185.4 ps of
  hold at ``scan_out[3]``.
* The middle of the model's insertion is not the mean from which the budgets
  count. Run 8's sign-off records a ``clock_latency_ns`` of 0.313, about 11 ps
  below the 323.2 ps middle of clk_core at ss, and port slack moves by as
  much.

B1 views on run 9c's B1 edit
----------------------------

``make b1-views`` points the base's view rules at the B1 results
(``VIEW_RESULTS``) and runs the same read-back. It was run once at commit
ea3436a on run 9c's B1 final database, as ``make views-check
VIEW_RESULTS=.../run9c/lopperblade_b1 -o .../lopperblade_b1/9_final.odb``
(so that make did not rebuild the edit), at four threads, beside a detailed
route. It passed in 14 min 56 s:

.. code-block:: text

   func: read alone, 39617 endpoints, 760 without any check
   func: against the committed SDC, 0 endpoints without any check there have one here, 0 have a lower slack, the others differ by 0.00 ps at most
   SDC ALONE PASS func
   shift: read alone, 40021 endpoints, 1095 without any check
   shift: against the committed SDC, 32629 endpoints without any check there have one here, 285 have a lower slack, the others differ by 0.00 ps at most
   SDC ALONE PASS shift
   block lopperblade: class BLOCK, 309.744 x 193.590 um, 109 pins
   detailed route: 107 nets routed, 0 without routing, 0 violations
   TOP FLOORPLAN PASS
   insertion ss clk_core: 262.8 to 385.2 ps, middle 324.0 ps
   setup ss scan_out  slack    64.4 ps, u_block/scan_out[0] to scan_out[0]
   hold ff scan_out  slack    31.9 ps, u_block/scan_out[3] to scan_out[3]
   TOP TIMING PASS ss / tt / ff
   PASS

The insertion range is run 8's stock tree, which run 9c and its B1 keep.

In run 11's ``make signoff`` (commit 26cb559) the same read-back ran on the
base's views (``signoff-checks`` branch) and on B1's (``make b1-views`` in
the ``signoff-b1`` branch), and both passed: SDC ALONE PASS in both modes,
TOP FLOORPLAN PASS, TOP TIMING PASS at ss, tt and ff. B1's model gives
clk_core 203.5 to 272.8 ps at ss, the base's 203.4 to 272.7 ps
(runs/route-11.rst).

In run 16's ``make signoff`` (build of commit 5c265e1, runs/route-16.rst)
the read-back passed on both revisions' views: SDC ALONE PASS in both modes,
TOP FLOORPLAN PASS (309.744 x 193.590 um, 109 pins, 107 top nets routed with
0 violations), TOP TIMING PASS at ss, tt and ff. The model gives clk_core
205.6 to 276.2 ps at ss for both revisions; the tightest top-level slack is
the scan_in hold at ff (36.7 ps) and the scan_out setup at ss (58.5 ps).

What was not read or checked
----------------------------

* The XOR through M1 compared real B1 GDS files from run 15 on; the views'
  read-back itself reads no GDS.
* The SPEF was read only by the SDC check. The top level has no wires of its
  own in timing, and its routed nets were not extracted.
* Shift mode was not timed at the top, because the Liberty models functional
  mode only. On run 9 its SDC was read alone on the block only.
* The shift SDC's ``clk_core`` reference register is chosen while the gated
  registers have no clock, 0.94 ps away from sign-off's choice.
* No top level with a ``scan_en`` port of its own was timed in shift mode, and
  no ICG model without the condition was tried.
* ``make views`` and ``make views-check`` were not run as targets on run 9.
  Each session was started by hand with make's settings, and the changed
  recipe was seen only in ``make -n``. The same recipes ran as targets on
  run 9c's B1 (above).
* The macros' 10% derate sits inside the model and cannot be applied at the
  top.
* The top level has no power grid. VDD and VSS reach the block by global
  connection only, so whether a grid can land on the block's M9 supply pins
  through the abstract's M9 obstruction was not checked.
* The top level had no DRC other than the router's own, and no LVS. The
  hand-off netlist was not simulated here.
