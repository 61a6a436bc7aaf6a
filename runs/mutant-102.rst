Mutant 102 in the packet unit
=============================

Mutant 102 of the control draw changes line 266 of ``readout_sequencer``
from ``count_due <= return_end & ~cut;`` to ``count_due <= return_end;``.
When a readout is cut in the cycle of a section's last return, the mutant
still raises ``count_due``. One cycle later it raises ``count_select`` and
loads ``count_section``, and in the cycle after that it puts a count word
into ``u_former.fifo_word``. The word reaches the result FIFO only if
``fifo_write`` is not held at 0, which needs ``fifo_reset_core`` to be high
for fewer than three core cycles.

The word register has no enable, so ``fifo_word`` differs at the ports of
``packet_former`` even after a legal reset. Only the FIFO's write gate
(``write_taken``) hides it. ``packet_unit`` is therefore the smallest module
whose outputs can hide the mutant, and only together with ``reset_tree``,
which sets how long ``fifo_reset_core`` lasts.

We proved that the mutant is equivalent at the outputs of ``packet_unit``
under the reset rule of the interface note (Resets). Without that rule it is
not equivalent. A fabric reset pulse that spans no core clock edge shows it,
but no legal stimulus does.

Proof
-----

``scripts/mutant_proof.py`` copies the RTL of ``packet_unit`` and
``reset_tree`` into its build folder and makes the change in the copy.
Yosys (``read_slang``) flattens both copies of ``packet_unit`` with the
parameters of ``u_packet`` in the top (``LAG_CHANNELS`` 6, ``LATENCY_OFFSET``
2). The clock gates use the behavioural model of the packet unit test
(``tests/units/packet/ICGx2_ASAP7_75t_R.sv``). Every register and latch is
exposed as a port. The script then writes a miter, in which one
``reset_tree`` drives both copies from the two reset pins, and runs SBY in
prove mode with ``multiclock on``. Both clocks are free inputs that may
change in any solver step, which covers every clock ratio and phase.

The miter assumes the following inputs:

.. list-table::
   :header-rows: 1

   * - input
     - assumption
   * - ``rst_core_n``, ``rst_fabric_n``
     - low in the first step. A pin rises only after 16 rising edges of
       ``clk_core`` and 16 of ``clk_fabric`` while it was low (interface
       note, Resets)
   * - ``scan_en``
     - 0, as in functional mode
   * - every other input of ``packet_unit``
     - free in every step, the same for both copies
   * - registers and latches at the first step
     - any value, the same in both copies

It asserts, in every step:

* the 16 outputs of ``packet_unit`` equal in both copies (the property)
* 166 of the 171 registers and latches (3,251 bits per copy) equal in both
  copies
* ``count_due``, ``count_select``, ``count_section``, ``fifo_write`` and
  ``fifo_word``, which may differ, each with a condition on when they may
  differ
* eight assertions on the power-up and on the fabric pin's synchronizer and
  retiming flops in the core domain. A cut without ``rst`` comes only in the
  first cycle of ``fifo_reset_core``, one or two core edges after the pin
  fell, so the pin's minimum length keeps ``fifo_reset_core`` high for the
  two cycles after the cut

All of these are proved together by k-induction, and none is assumed. The
command was ``python3 scripts/mutant_proof.py --variant VARIANT --build
FOLDER`` at commit eba8fee with the script and its template as delivered,
and ``FOLDER`` outside the checkout. Each run used two solver processes (base
case and induction). Yices used at most about 40 MB and Z3 about 130 MB per
process.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - solver, depth
     - result
     - wall time
   * - ``102``
     - line 266, ``return_end & ~cut`` to ``return_end``
     - Yices, 3 steps
     - PASS, successful proof by k-induction
     - 232 s (earlier runs 156 s, 191 s)
   * - ``102``
     - as above
     - Z3, 3 steps
     - PASS, successful proof by k-induction
     - 392 s
   * - ``count_select``
     - line 265, ``(count_due & ~cut)`` to ``count_due``
     - Yices, 3 steps
     - PASS, successful proof by k-induction
     - 253 s
   * - ``read_go``
     - line 107, ``~fifo_reset`` dropped from ``read_go``
     - Yices, 3 steps
     - FAIL, outputs differ (``ro_valid``), exit 1
     - 5 s

In the Yices run of ``102`` the induction closed after 37 s, and the base case
of three steps took the rest. The largest adder in the miter is 32 bits wide,
so the proof covers no 64-bit sum. The Z3 run was made as a second solver
anyway. The script gives::

    PASS mutant proof: variant 102 gives the same packet_unit outputs as the
    RTL, 166 of 171 registers equal, yices, induction depth 3 (231.9 s)

The variant with ``~cut`` dropped from the ``count_select`` line does not
serve as a bad input, because the extra count word that it makes is blocked
by the same FIFO reset. The first form of the invariants failed on it at the
first core edge after power-up, before ``rst`` has acted. After we allowed
for that cycle, it is proved equivalent as well.

Bad input
---------

The ``read_go`` variant lets the sequencer issue a read in the cycle in which
a readout is cut. The run fails in the base case at step 1::

    summary:   failed assertion miter.output_ro_valid at miter.sv:1051.3-1051.70 step 1
    FAIL mutant proof: variant read_go: FAIL, outputs differ: ro_valid, sby exit 2, ...

In the trace both copies start with the sequencer in ``STATE_READ``,
``fifo_reset_core`` 1, ``rst`` 0, ``phase`` 1 and ``section_gap`` 0. At the
first core edge ``ro_valid`` rises in the variant and stays 0 in the RTL.
This is a power-up state before the core reset has acted. After a reset, the
same difference needs a readout, which lies more than 256 core cycles deep,
and was not searched for.

We also ran the induction of ``102`` once without the assumption on the
fabric pin's length (an edited copy of the template, in a scratch folder).
It failed in 12 s on ``retime_fresh``, so the proof rests on the reset rule
as intended. Without ``yosys`` in ``PATH`` the script prints ``FAIL mutant
proof: yosys not found`` and exits 1, and with ``--timeout 20`` the ``102``
run ends with ``TIMEOUT`` and exits 1.

Short fabric reset
------------------

The mutant shows when ``fifo_reset_core`` is high for exactly two core
cycles with ``rst`` low. This happens when ``rst_fabric_n`` falls and rises
between two rising edges of ``clk_core``. The synchronizer is then set
asynchronously but holds only for two core edges, and the FIFO reset is too
short for the FIFO's pointer clear as well. We showed it in an Icarus
simulation of ``reset_tree`` with both copies of ``packet_unit`` (scratch
bench, not kept),
with ``clk_core`` at 976.5625 ps, ``clk_fabric`` at 1,250 ps, ``res_ready``
high and a read chain stub that returns every ``ro_valid`` 18 core cycles
later. Cycle t is the cycle of the cut:

* both pins low for 20 ns, then high. The clear pass ends in core cycle 280.
* ``cfg_valid`` and ``cfg_header`` high for one cycle each with ``cfg_word``
  0x5000 (``START``) and then 0x6000 (``STOP``). The readout starts in cycle
  286.
* in cycle t - 2, which carries section 0's return 254, ``rst_fabric_n`` goes
  low 100 ps after the core edge for 200 ps.
* ``fifo_reset_core`` is high in cycles t and t + 1 only. Cycle t also
  carries section 0's last return (``return_address`` 255), so the readout
  is cut in the cycle of ``return_end``.
* in the mutant ``count_due`` is 1 in t + 1, ``count_select`` in t + 2 and
  ``fifo_write`` in t + 3, and the FIFO takes the word at the end of t + 3.
* 3,000 core cycles later a ``STATUS`` header (``cfg_word`` 0x4000).

The mutant sends one extra word, ``5102000000000101`` (type 5, channel 1,
lag 2, the count word of section 1), on ``res_data``. Its ``outstanding``
counter wraps to 63, so ``room`` stays 0 and the ``STATUS`` is never
answered, while the RTL sends its three status words. With the same
stimulus and other pulse lengths:

.. list-table::
   :header-rows: 1

   * - ``rst_fabric_n`` low
     - core edges while low
     - words sent, RTL
     - words sent, mutant
   * - 200 ps, 800 ps
     - 0
     - 514
     - 512, one of them the extra count word
   * - 1,000 ps
     - 1
     - 515
     - 515, the same words
   * - 20 ns (legal)
     - 20
     - 504
     - 504, the same words

``rst_fabric_n`` is an asynchronous pin of the top, so this stimulus can be
applied from the top's ports in RTL simulation. It breaks the minimum length
of 16 cycles of each clock, though, and a testbench that keeps the resets
legal cannot catch the mutant. The table suggests that a pulse spanning one
core edge already keeps ``fifo_reset_core`` high long enough. The proof
assumes the interface's 16 cycles of each clock, and this shorter bound was
not proved.

Not shown
---------

* The miter holds ``packet_unit`` and ``reset_tree`` alone. The rest of the
  top drives ``packet_unit`` through inputs that are free here, so equal
  outputs for every input sequence carry over to the top. The top itself was
  not put into a proof.
* The model has no delays and no metastability. A pin edge near a clock edge
  is taken by the synchronizer in the step in which it appears.
* The clock gates use the unit test's behavioural model, not the kit's cell
  model.
* Only ``LAG_CHANNELS`` 6, the value of the top, was proved here. The
  eight-channel derivative's proof (``--lag-channels 8``) is in the run
  record Function sign-off of the eight-channel derivative.
* ``scan_en`` was held at 0. With ``scan_en`` high every FIFO entry loads
  ``fifo_word`` in every cycle, and the proof says nothing about that case.
* The sign-off mutant check was not rerun, and its draw and the RTL were not
  changed.

The same mutant at the current RTL
----------------------------------

With the readout tail and the loss fixes of findings P2 and P3 (design
review, Findings at the ports), the line moved to 292, and the sign-off draw
now gives the same change as survivor 104 of the control draw (``signoff run
--only coverage,mutants``: 30 of 30 caught, 1 of them equivalent, and 19 of
20 in the control draw)::

    note: survivor 104 (control): rtl/readout_sequencer.sv:292: '~cut' stuck at 1 in 'return_end & ~cut', in the logic of u_packet.u_readout.count_due

The script's variants now name the current lines (``104``, ``count_select``
and ``read_go``). On the current RTL, at ``LAG_CHANNELS`` 6::

    PASS mutant proof: variant 104 gives the same packet_unit outputs as the RTL, 167 of 172 registers equal, LAG_CHANNELS 6, yices, induction depth 3 (232.9 s)
    FAIL mutant proof: variant read_go: FAIL, outputs differ: ro_valid, sby exit 2, see .../build/mutant_proof/read_go/proof (50.2 s)

At eight channels (``--lag-channels 8``) on the current RTL::

    PASS mutant proof: variant 104 gives the same packet_unit outputs as the RTL, 167 of 172 registers equal, LAG_CHANNELS 8, yices, induction depth 3 (206.0 s)
