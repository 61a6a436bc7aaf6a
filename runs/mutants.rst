Mutants and coverage of the bench
=================================

Run: ``signoff run signoff/lopperblade.toml --only mutants`` with the default
draw, before and after sharper cases (commits f94cd0e, f611be1 and ecf07dc).

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
     - bar
   * - all modules
     - 25 of 30
     - 29 of 30 (1 proved equivalent)
     - 85%
   * - control logic
     - 18 of 20
     - 19 of 20
     - 70%

What caught the first survivors:

* ``reference_queue`` bit 39 lost at the queue output: ``refswap`` now
  rewrites a slot during a frame's read window with a reference scaled for
  ``PRODUCT_SHIFT`` 8, so a lost bit moves a drift report.
* ``eighth_rotator`` bit 12 and ``peak_search`` ``previous_upper[1]``:
  ``limits`` ends with six dim frames at ``PRODUCT_SHIFT`` 18, whose
  correlations keep only a few bits, so one wrong bit changes a shift or lag.
* ``status_counters`` bit 1 of ``frames_truncated``: ``malformed`` now
  truncates three frames.
* ``packet_former`` ``status_asked_held``: ``malformed`` sends a second
  ``STATUS`` while the first packet is being written.

Two survivors were left after these cases:

* ``result_fifo`` entry 2 also written at write index 0 (mutant 1,
  ``write_pointer[1]`` stuck at 1 in the enable of ``g_entry[2].u_gate``).
  At 800 MHz the read side takes entry 2 before the wrong write can land, as
  the recheck below shows. A slow fabric clock shows it, and the bench has
  caught it since the slow pass of ``backpressure`` was added (last section).
* ``readout_sequencer`` ``~cut`` stuck at 1. The extra count request after a
  cut is blocked by the FIFO reset, which lasts the whole reset, and the next
  readout reloads the section count before any count word. A k-induction
  proof at the outputs of ``packet_unit`` (``scripts/mutant_proof.py``,
  runs/mutant-102.rst) shows it equivalent under the interface's minimum
  reset length. A fabric reset pulse that spans no core clock edge shows it,
  so only an illegal reset can catch it.

Coverage with the same cases (``--only coverage``): 100% of lines (1,262) and
of branches (544). Before the extra ``reset_sweep`` points it was 99.76% and
99.63%, with a cut readout while the last reads return and a status formed in
the same cycle as a cut left unreached.

The new stimulus has been tried against this draw only, not against another
``--seed``.

Recheck of the FIFO survivor
----------------------------

Run: ``signoff run signoff/lopperblade.toml --only bench,coverage,mutants -j 3
--out build/s9_mutant/before`` at commit 8e3b40c, on 2026-12-25. It took
8 min 46 s of wall time, and the survivors did not change:

.. list-table::
   :header-rows: 1

   * - item
     - result
     - time
   * - bench
     - 16 of 16 items passed
     - 90 s
   * - coverage
     - 3 of 3 items passed
     - 91 s
   * - mutants, all modules
     - 29 of 30, survivor 1 (``result_fifo``)
     - 522 s for both draws
   * - mutants, control logic
     - 19 of 20, survivor 102 (``readout_sequencer``)
     -

The report gives the survivor as::

    survivor 1 (all): rtl/result_fifo.sv:88: u_packet.u_fifo.write_pointer[1]
    stuck at 1 in 'write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)', in the
    logic of u_packet.u_fifo.g_entry[2].u_gate.enable

The mutant writes word 32k into entry 2 as well as entry 0. It shows only if
entry 2 still holds an unread word when that write lands. A case that fills
the FIFO with ``res_ready`` low and then takes single words with long pauses
cannot arrange this at 800 MHz, and neither can any other ``res_ready``
pattern:

* The write of word 32k needs room, so the write side must first see word
  32(k-1) leave the port. The release pointer passes both ``sync_2ff`` stages
  and the ``level`` register before the room is seen, which takes more than
  two core periods (1.95 ns).
* The read side does not wait for ``res_ready``. The edge at which word
  32(k-1) leaves the port also empties the skid register, and entry 2 is
  taken at the next fabric edge, 1.25 ns later.

Entry 2 is therefore read before the wrong write lands, and it is written
again with its own word before the next read. The draw's bench binary
(``build/s9_mutant/before/mutants/bench0/obj/bench``) was run with
``+signoff_mutant=1`` on ``backpressure +seed=1`` at other fabric periods:

.. list-table::
   :header-rows: 1

   * - ``+fabric_ns``
     - mutant 1
     - without mutant
   * - 1.25, 1.9, 4, 8, 10.5, 11, 11.5
     - BENCH PASS
     - not rerun
   * - 10
     - BENCH PASS
     - BENCH PASS
   * - 12, 14
     - BENCH FAIL at result word 2
     - BENCH PASS

The failure reads ``result word 2 (0_00000887000001e0): count word of
section 0 should be type 5, channel 0, lag 1``. Seeds 2, 3 and 4 of
``backpressure`` also pass with the mutant at 1.25 ns. The bench already has
the twelve runs that sign-off allows, so the slow clock went into the
existing ``backpressure`` run as a second pass.

Slow fabric pass
----------------

The fabric clock is asynchronous, and the result FIFO must deliver every word
exactly at any fabric clock up to 800 MHz. Since commit 8ac6649 the
``backpressure`` entry carries ``+slow_fabric_ns=32``. After the first pass
the bench moves ``clk_fabric`` to 32 ns, resets both domains together and
plays the case again against the same expected words, with ``res_ready``
high in every second cycle (``tb/README.rst``).

Run: ``signoff run signoff/lopperblade.toml --only bench,coverage,mutants -j 3
--out build/s9_mutant2/after`` at commit 8ac6649. The report gives::

    PASS  bench        16 of 16 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 495 s
            note: survivor 102 (control): rtl/readout_sequencer.sv:266: '~cut'
            stuck at 1 in 'return_end & ~cut', in the logic of
            u_packet.u_readout.count_due

``mutants/mutants.csv`` has mutant 1 caught by
``test=backpressure,seed=1,slow_fabric_ns=32``, which fails with ``result
word 3599 (0_00000887000001e0): count word of section 0 should be type 5,
channel 0, lag 1``. That is word 2 of the second pass, the same word as in
the recheck.

.. list-table::
   :header-rows: 1

   * - item
     - before (build/s9_mutant/before, 8e3b40c)
     - after (build/s9_mutant2/after, 8ac6649)
   * - mutants, all modules
     - 29 of 30, survivor 1
     - 30 of 30 (1 proved equivalent)
   * - mutants, control logic
     - 19 of 20, survivor 102
     - 19 of 20, survivor 102
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - RTL simulation, all twelve runs
     - 6.0 s
     - 8.6 s
   * - ``backpressure`` run
     - 0.32 s, 20 us simulated
     - 2.95 s, 255 us simulated
   * - bench, coverage, mutants
     - 90 s, 91 s, 522 s
     - 113 s, 115 s, 495 s
   * - wall time with ``-j 3``
     - 8 min 46 s
     - 8 min 18 s

The bench and coverage checks took about 23 s more each. The mutant check took
27 s less, although the ``backpressure`` run is about nine times longer. The
load on the machine was not the same in the two runs, so we read this only as
no visible cost. The three checks stay well inside the 20 minutes that CI
aims at.

The draw's bench binary (``build/s9_mutant2/after/mutants/bench0/obj/bench``)
was then run on ``backpressure +seed=1`` at other slow periods:

.. list-table::
   :header-rows: 1

   * - ``+slow_fabric_ns``
     - mutant 1
     - without mutant
   * - 12, 14, 16, 20, 24, 32
     - BENCH FAIL at result word 3599
     - BENCH PASS

Every one of these fails at the start of the readout, where 32 words go into
an empty FIFO. The timing behind this was measured with a local Verilator
build of the bench at 8ac6649 on a scratch copy of the RTL in which
``result_fifo.sv`` prints every write and read (not kept). The readout
writes its first 32 words within about 47 ns. The read side takes word 2
three to four fabric cycles after word 1 is written, because the write
pointer must first pass ``sync_2ff``. At 12 ns that read comes less than
1 ns after word 32 is written, so the catch there rests on the clock phase.

We chose 32 ns because it also catches the mutant away from the start. For
each write at index 0, the same build gives the time from the write until
the word then in entry 2 is read. A positive time means that the mutant
would replace a word not yet sent.

.. list-table::
   :header-rows: 1

   * - slow period (ns)
     - writes at index 0 that find entry 2 unsent
     - margin (ns)
   * - 12
     - 1 of 112 (start of the readout)
     - 0.9
   * - 16, 20
     - 1 of 112 (start of the readout)
     - 11.1, 24.0
   * - 24
     - 19 of 112
     - 0.1 to 0.5, and 30.6 at the start
   * - 28
     - 64 of 112
     - 2.6 to 4.6, and 51.4 at the start
   * - 32
     - 64 of 112
     - 6.6 to 8.5, and 66.4 at the start

After the start, a refill needs about 24 ns from the release of a word at the
port until it is written. Only half of the writes at index 0 can show the
mutant, since a write pair that ends at index 0 is needed, and each count
word moves the pairs by one.

Not checked:

* gatesim was not run, so the slow pass has not been run on a netlist. On
  gates the ``backpressure`` run is expected to take about nine times longer
  than before, as in RTL.
* Other ``--seed`` draws of the mutants and other ``+seed`` values with the
  slow pass were not tried.
* The B1 design file ``eco/lopperblade_b1.json`` still lists
  ``+test=backpressure +seed=1`` without the slow pass.
