Function sign-off of the eight-channel derivative
=================================================

The eight-channel derivative ``lopperblade-l8`` was checked for function on
2026-12-27 with the derivative's files as committed in 71cd4ae: its own cases,
the base's testbench and model, and the patched RTL copy of ``make
l8-source``. The function checks pass, with one control mutant left that is
proved equivalent. Two faults of the derivative's setup came up first, and
both are settled in this record.

Commands
--------

All were run from the checkout's root, at 4 threads or fewer, beside a
synthesis and placement of the derivative and of the base.

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - command
     - result
   * - 21:20
     - ``make l8-cases``
     - 9 cases written into ``tests/cases_l8`` in 1 min 16 s, no robustness
       failure. ``tests/cases`` and ``tests/cases_b1`` unchanged
       (``git status``)
   * - 21:21
     - ``signoff run signoff/lopperblade_l8.toml -D build=build --only
       lock,design,bench -j 4 --out build/signoff/l8_bench_as_given``
     - ``SIGNOFF ERROR``, the sources file is missing (below)
   * - 21:22
     - the same with the configuration copy below
     - bench 6 of 16 items, 10 runs failed on the base's cases (below)
   * - 21:22
     - the same after the bench list was fixed, ``--out
       build/signoff/l8_bench_cases``
     - bench 16 of 16 items
   * - 21:23
     - ``make l8-function BUILD=build THREADS=4``
     - ``SIGNOFF ERROR``, as at 21:21
   * - 21:23
     - ``env -u SCAN_ENABLE_FREE signoff run
       build/signoff/l8_config/lopperblade_l8.toml -D build=build --only
       lock,design,bench,coverage,mutants -j 4 --out
       build/signoff/l8_function``, the command of ``make l8-function`` on
       the configuration copy
     - ``SIGNOFF PARTIAL``, every check run passes, 6 min 39 s
   * - 21:31
     - ``python3 scripts/mutant_proof.py --variant 102 --lag-channels 8
       --build build/mutant_proof_l8``, and ``--variant read_go``
     - 102 proved equivalent, ``read_go`` fails (below)
   * - 21:34
     - ``python3 tests/model/test_model.py``
     - 10 of 10 pass
   * - 21:37
     - ``python3 scripts/mutant_proof.py --variant 102 --lag-channels 8
       --solver z3 --build build/mutant_proof_l8_z3``
     - 102 proved equivalent

Missing sources file
--------------------

``signoff/lopperblade_l8.toml`` includes
``signoff/lopperblade_l8.sources.toml``, the supply feed points that ``make
l8-power-sources`` writes from the derivative's power grid. The derivative's
grid had not been built yet, so the command stops before any check::

    SIGNOFF ERROR: signoff/lopperblade_l8.sources.toml: [Errno 2] No such file or directory: 'signoff/lopperblade_l8.sources.toml'
    make: *** [derivative/l8.mk:46: l8-function] Error 2

The feed points serve only the IR check. For the function checks a copy of
the configuration was run, ``build/signoff/l8_config/lopperblade_l8.toml``,
which differs from the committed file only in leaving that include out, with
``--out build/signoff/l8_function`` as ``make l8-function`` gives it. Once
``make l8-power-sources`` had written the feed points from the derivative's
grid (commit 2c55846), ``make l8-function BUILD=build THREADS=4`` was run as
committed at 21:53 (commit 164464b's files), beside the derivative's clock
tree stage, and passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 407 s
    figures: bench_frame_cycles=512 bench_latency_cycles=241
    SIGNOFF PARTIAL lopperblade-l8 (not signed off): 5 passed; not run: gatesim, size, ...

Cases read by the bench
-----------------------

The testbench takes its case folder from ``+cases`` and reads
``tests/cases`` without it. The derivative's design file named
``tests/cases_l8`` as bench data but gave no ``+cases``, so the first bench
run compared the eight-channel block with the base's six-channel words::

    fail run/test=workload: BENCH FAIL workload: word 23: expected 04600000000000018 got 04800000000000018
    fail run/test=backpressure,seed=1,slow_fabric_ns=32: BENCH FAIL backpressure: word 0: expected 1100000004c580106 got 1100000004c580108

Every run that plays a case failed, on the readout header's channel count or
on the ``ID`` reply. The two ``reset_sweep`` runs passed, since they build
their expected words from the channel count of the ``ID`` reply.
``+cases=tests/cases_l8`` was added to each of the 12 entries of the bench list in
``derivative/lopperblade_l8.json``. No entry was added, removed or otherwise
changed, and the run names now end in ``cases=cases_l8``.

Results
-------

From ``build/signoff/l8_function`` (the survivor note's source path shortened to the checkout's build folder)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  bench        16 of 16 items passed, 82 s
    PASS  mutants      2 of 2 items passed, 396 s
            note: survivor 102 (control): build/l8/src/rtl/readout_sequencer.sv:266: '~cut' stuck at 1 in 'return_end & ~cut', in the logic of u_packet.u_readout.count_due
    figures: bench_frame_cycles=512 bench_latency_cycles=241
    SIGNOFF PARTIAL lopperblade-l8 (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

.. list-table::
   :header-rows: 1

   * - item
     - derivative, this run
     - base, run 17's sign-off
   * - bench runs
     - 12 of 12 pass (16 of 16 items)
     - 16 of 16 items
   * - coverage
     - 100% of 1,262 lines and 544 branches
     - 100% of lines and branches
   * - mutants, all modules
     - 30 of 30 caught, 1 more proved equivalent by the check
     - 30 of 30
   * - mutants, control logic
     - 19 of 20 caught, survivor 102
     - 19 of 20, survivor 102
   * - ``workload`` figures
     - ``FIGURE frame_cycles 512``, ``FIGURE latency_cycles 241``
     - 512, 241

Both figures come from the run ``test=workload,cases=cases_l8``, which ends
in ``BENCH PASS``. Their minimum and maximum over the runs that print them
are the same figures. The draw is the base's, with the same mutant
numbers, because the derivative's RTL differs from the base's in the top's
default only.

Survivor 102
------------

Survivor 102 is the mutant that survived the base's control draw (Mutant 102
in the packet unit). Its proof held ``LAG_CHANNELS`` at 6, so it was run again
at 8. ``scripts/mutant_proof.py`` now takes ``--lag-channels`` (default 6, the
base's value and the former fixed setting) and passes it to ``packet_unit``.
The copied RTL is the base's, which equals the derivative's copy in every file
of the packet unit and the reset tree. The miter's free input
``product_count`` is 128 bits wide, so the eight-channel unit was read::

    summary: successful proof by k-induction.
    PASS mutant proof: variant 102 gives the same packet_unit outputs as the RTL, 166 of 171 registers equal, LAG_CHANNELS 8, yices, induction depth 3 (286.3 s)

The induction closed after 77 s and the base case of three steps took the
rest. The bad input of the base's proof, ``read_go``, fails at 8 channels as
at 6::

    summary:   failed assertion miter.output_ro_valid at miter.sv:1051.3-1051.70 step 1
    FAIL mutant proof: variant read_go: FAIL, outputs differ: ro_valid, sby exit 2, see /work/main/build/mutant_proof_l8/read_go/proof (7.1 s)

Z3 gives the same verdict, as a second solver. The miter's widest adder is
32 bits, as at 6 channels::

    PASS mutant proof: variant 102 gives the same packet_unit outputs as the RTL, 166 of 171 registers equal, LAG_CHANNELS 8, z3, induction depth 3 (603.7 s)

Without ``--lag-channels`` the script still reads the packet unit with
``-G LAG_CHANNELS=6 -G LATENCY_OFFSET=2`` (a 96-bit ``product_count``), and
``read_go`` fails there as before.

The reasoning of the base's record holds unchanged. The mutant shows only
with a fabric reset pulse that spans no core clock edge, which breaks the
minimum reset length, so no legal test can catch it.

Frames skipped during a readout
-------------------------------

The specification's section on the derivative gives the frames skipped while
a readout runs, 12 at 8 channels and 10 at 6. They were measured with a scratch
script (not kept) that builds a case with the generator's own ``Case``
class: references, ``RUN_FRAMES`` 4, ``START``, 4 frames, an idle gap of g
cycles, 20 more frames back to back, a wait for the readout, and a
``STATUS``. The model wrote its expected words, and the bench played the
case with ``+cases`` on the RTL, the derivative's binary from this run and a
base binary built with the sign-off's Verilator options from the files of
``design.json``. Status word 2 gives ``frames_skipped``:

.. list-table::
   :header-rows: 1

   * - gap g (cycles)
     - 6 channels
     - 8 channels
   * - 0
     - 10
     - 12
   * - 7
     - 10
     -
   * - 8
     - 9
     -
   * - 303
     -
     - 12
   * - 304
     -
     - 11
   * - 400
     - 9
     - 11

At g = 0 the model's words were met exactly (``BENCH PASS``). A copy whose
expected ``frames_skipped`` was lowered from 12 to 11 failed at the status
word::

    BENCH FAIL skip: word 4620: expected 10000000b00040001 got 10000000c00040001

Between g = 8 and 32 at 6 channels the model still gives 10 where the RTL
gives 9. The model's timing table is not cycle-exact by design, and its
window at 6 channels is about 26 cycles longer than the RTL's, where the RTL
has only a few cycles to spare. The committed cases keep clear of that
boundary, which the generator's perturbed timings check.

Model self-test
---------------

``tests/model/test_model.py`` checked 8 channels in its accumulator and
``ID`` tests only. ``test_readout_by_channel_count`` now checks, at 6, 7 and
8 channels, the readout length, the header's channel count, each count word's
channel and lag, and the ``ID`` value. Against a copy of the model that keeps
the longest binned lags at 6 channels it failed::

    FAIL test_readout_by_channel_count: AssertionError((6, [(5, 0, 1), (5, 1, 2), (5, 2, 3), (5, 3, 4), (5, 4, 10), (5, 5, 12), (5, 15, 0)]))

and against one with binned lag 7 in place of 6 it failed at 8 channels. The
ten tests take 0.6 s.

Not run
-------

* ``gatesim`` and every layout, timing and deck check, since the derivative
  has no netlist yet.
* The case ``limits_b1``, which ``make l8-cases`` writes too. No run of the
  derivative's bench reads it.
* The base's function sign-off. The base's RTL, testbench, cases and design
  file are unchanged, and ``scripts/mutant_proof.py`` run without
  ``--lag-channels`` reads the packet unit with the parameters it used before.
* Another ``--seed`` of the mutant draw.

Function sign-off of the RTL with the fixes of P1 to P5
--------------------------------------------------------

``make l8-function THREADS=6`` was run on 2026-12-29 from 02:35 to 02:46
(UTC) in a clone of commit 8628820, whose RTL is that of the fixes of P1 to
P5, beside run 18's ECO route. Its output (``build/signoff/l8_function``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 372 s
    figures: bench_frame_cycles=512 bench_latency_cycles=241
    SIGNOFF PARTIAL lopperblade-l8 (not signed off): 5 passed; not run: ...

Coverage: lines 1,256 of 1,256, branches 543 of 543. Mutants: 30 of 30 in
the first draw (one other proved equivalent by the command), 19 of 20 in the
control draw; the survivor is 104, ``'~cut' stuck at 1 in 'return_end &
~cut'`` at readout_sequencer.sv line 292, the mutant that runs/mutant-102.rst
proves equivalent at eight channels.
