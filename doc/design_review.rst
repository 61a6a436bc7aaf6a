Design review
=============

The plan was reviewed against the requirements before design work started,
once for ordinary operation, once at limits, errors and mode changes, and once
against the budgets. A second reading of the plan added cases D1 to D5, and the RTL work found A1 to A4. Every
finding below is fixed in the specification. The last column names the
testbench run (``+test=`` name) or flow run that shows the fix holds. L is the
cycle of a frame's last input word.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the end of a run no frame is accumulated, so a lag channel gate
       driven by the accumulate flag alone stays shut and readout reads and
       clears nothing.
     - serious
     - Each lag channel's gate is open while an accepted word is in its
       pipeline, or while readout or clear works on its macro.
     - ``readout``: every accumulator word equals the model, and the second
       run's readout holds only its own products.
   * - R2
     - The sums macro was written on every frame, so readout had no free
       port slot and skipped frames leaked into the next run's sums.
     - serious
     - The sums take accepted frames only and are read out and cleared like
       a lag channel.
     - ``readout`` with skipped frames: sums equal the model over accepted
       frames only.
   * - R3
     - With back-to-back frames, frame n+2 rewrites buffer A from cycle 1024
       while the resampler still reads frame n from it.
     - serious
     - The resampler follows the frame's buffer tag. Ingest writes on even
       cycles through a hold register and the resampler reads on odd cycles.
     - ``workload`` and ``limits`` (gaps, odd-length packets between frames,
       shifts of -4 and +4).
   * - R4
     - A two-row line buffer delays each frame 20 cycles more than the one
       before, so the latency passes 400 cycles by about the eighth frame.
     - serious
     - Four-row line buffer, rows of the next frame load while two are in
       use.
     - ``workload``: ``latency_cycles`` at most 400 and not growing over 24
       frames at fractional vertical shifts.
   * - R5
     - The next frame's column sums overwrite the projections while the
       transform still reads them, and one shift or accept register cannot
       serve the five words of two frames in flight.
     - serious
     - Holding set for the projections, shift latched at the resampler's
       frame start, accept flag carried with every word.
     - ``workload`` (a new shift on every frame) and ``readout`` (a run
       that ends and starts in mid-stream).
   * - R6
     - A core reset alone moves the write pointer under a running read side,
       which then sends an old word. A reset in mid-readout leaves a packet
       without ``res_last``.
     - serious
     - Both FIFO sides are reset together from either pin. A cut packet ends
       with an abort word. A lost readout is reported in the next status.
     - ``reset_core``, ``reset_fabric`` and ``reset_sweep`` (a reset in each
       cycle of a FIFO transfer and in mid-readout).
   * - R7
     - A write-enable flop at 1 behind a closed gate at power-up misses the
       synchronous reset and writes a random word when the gate opens.
     - serious
     - Every gate enable is ORed with its domain's synchronized reset, and the
       minimum reset length covers the deepest gated pipeline.
     - ``reset_sweep`` at minimum length, and every run at gate level from
       random starts (sign-off gatesim).
   * - R8
     - In the later stepping a rejected frame still enters binned products and
       sums, a floor split passes +3.75 and rejects -3.25, and the decode may
       read the previous frame's shift.
     - serious
     - Per-frame accept and valid flags stored with the history, the integer
       shift taken as the signed peak lag before clamping, held from one cycle
       before ``accept_frame`` loads to the frame's last word.
     - ``limits`` (frames at +4, -4, +3.75 and -3.25 in both pair
       positions) and ``readout`` (a run that starts on the second frame of
       a pair whose first frame was skipped). The stepping's own runs follow
       with its patch.
   * - R9
     - Macros in R0 or MY on the north edge put their clock and control pins
       84 um from the logic, their clocks arrive late and hold at 1,800 macro
       inputs needs thousands of delay cells.
     - serious
     - Macros in MX and R180 with pins toward the logic, each macro clock
       pin its own sink about 40 ps early.
     - Floorplan check (orientation), clock script and hold at FF in
       sign-off. Hold buffer count in runs/.
   * - R10
     - Skew measured over clock gates can never pass, since a gate sits a
       buffer level ahead of its flops.
     - serious
     - Skew is measured over flop and macro clock pins. Gate enables are
       held by the gates' own setup check.
     - The project's skew script on the routed design.
   * - R11
     - With one idle cycle between frames, frame n's last lag write meets
       frame n+1's first read on the single port.
     - serious
     - Every read-modify-write macro reads on even and writes on odd cycles,
       and the resampler starts each frame on an even cycle.
     - ``limits`` (one idle cycle, and a one-word packet, between frames).
   * - R12
     - 800 ps of logic per stage leaves nothing for clock-to-output, setup,
       uncertainty and OCV at SS.
     - minor
     - About 700 ps of logic per stage.
     - Placed timing at SS.
   * - R13
     - Macros start with random contents, so the first run adds onto them
       and uses invalid history.
     - minor
     - A clear pass after core reset, and history valid flags.
     - Gate-level runs from random starts, first run after reset against
       the model.
   * - R14
     - The stepping's flag ORed into the reserved bit would set it in every
       result word.
     - minor
     - The status word keeps its own select net into the output word
       register.
     - Stepping runs check the bit in status packets only.
   * - R15
     - A hot pixel wraps a binned 32-bit accumulator after about 16,500
       pairs.
     - minor
     - Run length limited to 16,384 frames.
     - ``malformed``: ``RUN_FRAMES`` writes of 0 and 20,000 read back as 1
       and 16,384.
   * - R16
     - A dark frame gives 0/0 in the parabolic fit.
     - minor
     - The fraction is 0 when the curvature is not negative.
     - ``limits`` with a dark and a flat frame.
   * - R17
     - A 40 um spare grid meets 30 um only as a straight-line distance.
     - minor
     - Distance measured along the routing axes, grid pitch at most 30 um.
     - The spare-cell check on the placed design.
   * - R18
     - The IR limit cannot be judged while the feed points are not stated.
     - minor
     - The specification states the feed array, no finer than 40 um per
       rail, as ``power.sources``.
     - Sign-off ``ir``.
   * - D1
     - ``reset_sync`` asserts asynchronously while its output feeds the
       synchronous reset of ordinary flops. Flops of the FIFO read side, its
       flags and the abort logic can then reset on different edges, and the
       output stream can lose ``res_last`` or send a false word.
     - serious
     - Each synchronizer output passes two more ordinary flops in its domain,
       and every synchronous reset, gate enable and abort condition comes
       from the last one. The minimum reset length includes them.
     - ``reset_sweep`` (each reset asserted in every cycle around a FIFO
       transfer).
   * - D2
     - A fabric reset alone cuts a readout after part of the words. The core
       is not reset, so the unread accumulators keep the finished run's
       values and the next run adds onto them.
     - serious
     - After a fabric reset cuts a readout, a clear pass zeroes every
       accumulator and sum before a frame can be accepted again. The history
       is kept.
     - ``reset_fabric``: a fabric reset in mid-readout, then a full run
       whose readout equals the model.
   * - D3
     - A truncated frame makes the next frame take the other buffer, which
       still holds a good frame not yet resampled. The truncated frame also
       takes a resampler slot it has no input time for.
     - serious
     - A truncated frame is dropped, its buffer is reused by its successor,
       and the successor carries a gap flag that invalidates older frames and
       pairs in the history.
     - ``malformed``: a frame cut after a few words between good frames at
       full rate.
   * - D4
     - The plan contradicts itself on whether skipped frames can be lag
       partners, so the first frames of a run get all or none of their
       products depending on the sentence followed.
     - serious
     - A valid flag per frame and pair, tested for lag partners.
       ``accept_frame`` qualifies the current frame or both frames of the
       current pair. The stepping gates both flags' D nets.
     - ``readout``: the second run's first frames take products with frames
       skipped during the first readout.
   * - D5
     - A reference slot swap that acts in the middle of a frame mixes two
       references between the axes, or lets the user rewrite a slot still in
       use.
     - serious
     - The slot is latched at each frame's first word and used for both
       axes. The interface note states when the old slot may be rewritten.
     - ``refswap``: a slot switch and a reload while frames are in flight.
   * - A1
     - The first synthesis gave 101,000 to 111,000 cells for 6 to 8
       channels, about twice the estimate, mostly in the transform and the
       spectrum product.
     - minor
     - ``LAG_CHANNELS`` is 6, the count nearest the estimate. The lag range
       ends at 8 frames, the frame rate is kept. The registration area stays
       an open item.
     - First synthesis record in runs/, and every bench run at 6 channels.
   * - A2
     - With a 16-word result FIFO and a readout chain that returns data 22
       cycles after a request, a readout runs at 0.64 words per fabric cycle
       and takes 18.1 frame periods, so more than 16 frames are skipped.
     - serious
     - The FIFO holds 32 words. A readout with ``res_ready`` high takes 11.6
       frame periods.
     - ``readout`` (skipped count against the model), and the packet unit's
       own test of the readout rate.
   * - A3
     - A flop behind the ``res_ready`` pin learns of a transfer a cycle late,
       so the port register cannot offer the next word in time and a word
       would be repeated or the rate halved.
     - serious
     - The pin selects what the port register loads next. A skid register
       keeps the FIFO side free of the pin. ``res_ready`` is the one input
       without a port flop, and its 560 ps budget is timed at the port
       register.
     - ``backpressure`` and the handshake check in every run.
   * - A4
     - The result FIFO entries have no reset, so ORing their gate enables
       with the core reset overwrites every entry while the fabric side is
       still sending.
     - serious
     - The FIFO entry gates take the write enable alone. The pointers are
       reset, and an entry is read only after the synchronized pointer shows
       it written.
     - ``reset_sweep`` and the packet unit's test at a 2.9 ns fabric clock.

Eight-channel derivative
------------------------

The plan's eight-channel derivative (``lopperblade-l8``, physical design
note, Eight-channel derivative) was reviewed against the released base and
its flow before the derivative's first build. V1 to V4 are the serious
findings, each fixed in the plan and the flow; the last column names the run
that covers it (runs/README.rst lists the runs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Scaled by the derivative's 14% of extra area, the base's detailed
       route peak of 39.4 to 41 GB at 8 threads reaches 45 to 47 GB on the
       48 GB machine. Global route does not show that peak, and the thread
       count sits in every stage's stamp from placement on, so choosing it
       late re-places the design, and lowering the shared default changes
       the base's stamps.
     - serious
     - The detailed route takes its own thread count (``ROUTE_THREADS``,
       ``L8_ROUTE_THREADS`` for the derivative), defaulting to ``THREADS``,
       so that the base's stamp is unchanged. The derivative's count is
       chosen from the first router iteration's measured peak
       (scripts/route_memory.py) to leave at least 4 GB free, and pinned in
       derivative/l8.mk.
     - Run L8-1's router memory record (runs/l8-1.rst); tests/flow/base_unchanged.sh
       on the base's stamps (runs/l8-1.rst, Released base).
   * - V2
     - A patch alone leaves synthesis at 6 channels, since make passes
       ``LAG_CHANNELS`` = 6, and the netlist bench fails on eight-channel
       cases (4,618 readout words against 3,592); the make variable alone
       leaves the RTL bench at 6; a define needs an edit of the frozen RTL.
     - serious
     - Both: derivative/l8.patch sets the top's default to 8 in a copy of
       the RTL, the derivative's design JSON names the copy, and synthesis
       gets ``LAG_CHANNELS`` = 8. scripts/macro_count.py stops the flow
       unless the netlist holds the configuration's macros (14).
     - ``make l8-function`` (runs/function-l8.rst): bench 16 of 16, every
       run at eight channels; the macro count passing on the derivative's
       netlist (14) and failing on the base's six-channel netlist (12 of 14),
       runs/l8-1.rst. The derivative's gate-level, rtl and equivalence checks
       run in its full sign-off.
   * - V3
     - The final stage's prewire reads ``build/lopperblade_b1/1_synth.v`` to
       choose the clusters that get tie stubs. A derivative run would write
       an eight-channel netlist there, or take its stubs from the base's
       six-channel B1 netlist.
     - serious
     - The derivative's prewire reads its own B1 netlist in
       ``build/lopperblade_l8_b1/`` (eco/b1.patch on the eight-channel copy,
       ``B1_ORIGIN``); no derivative target writes the base's folders.
     - runs/l8-1.rst, Released base: md5 of the base's and B1's netlists and
       databases before and after the derivative's run beside them.
   * - V4
     - Described as the base's limits with its own cell ceiling, the
       derivative's locked limits would carry the base's die goal of
       60,000 um2 against about 68,000, and raising the cell setting would
       only loosen the size bar, which already holds about 108,000 cells at
       104,000.
     - serious
     - The derivative's limits are the base's without the outline goal and
       with the same cell setting; the outline goal joins when the
       derivative's floorplan is frozen.
     - ``signoff validate`` of the derivative's limits and configuration
       (runs/l8-1.rst); the derivative's goals item in its sign-off run.

Findings at the ports
---------------------

P1 to P4 were found by driving the released base, B1 and the derivative at
their ports after layout. Two of them lose data. P5 was found when the
four-state reset check was moved to the final netlist, and P6 when it first
ran on a final netlist (run 18). R is the cycle in
which the resampler samples ``accept_request`` (R + 26 from the frame's
decision point, specification, Frame timing).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A ``STOP`` or a ``RUN_FRAMES`` write that ends the run in R + 26 still
       lets the frame be accepted in R + 27. The readout starts before the
       frame's first accumulator write and reads lag 1 without it, the header
       counts the frame, and the ``STOP`` is taken rather than refused.
     - serious
     - The request the resampler samples is gated in the same cycle by
       ``stop_request`` and ``run_accepted`` < ``RUN_FRAMES``. A ``STOP`` in
       the cycle of the acceptance that fills the run is refused, and the
       readout waits out the acceptance cycle.
     - ``run_decision`` (after ``readout``): three commands at 15 offsets
       around the decision, every observer in one order.
   * - P2
     - A fabric reset while a readout's last words wait in the result FIFO
       or the output stage is not counted as a cut, so the loss is not
       reported.
     - serious
     - The sequencer holds the readout's tail until the release pointer
       shows its last word sent. A cut of the tail counts its words and has
       no clear pass.
     - ``reset_tail`` (after ``reset_sweep``): 0 to 64 words left, exact
       counts.
   * - P3
     - A status formed in the cycle in which a fabric reset cuts a readout
       shows it ended and not lost.
     - minor
     - The loss outputs of ``status_counters`` include a cut from the cycle
       after the readout flag falls.
     - ``reset_status`` (after ``reset_sweep``): a ``STATUS`` in each of 33
       core cycles around the cut.
   * - P4
     - A core reset drops the reference words waiting in the queue and the
       word completed in the cycle before ``rst_core_n`` falls, so the slot
       holds a mix of old and new words.
     - serious
     - The reference queue has no reset and drains into the macro during
       and after the reset.
     - ``ref_reset`` (after ``reset_core``): resets at 11 offsets behind a
       read window, and 5 around a one-word ``REF``.
   * - P5
     - The result FIFO's write pointer is cleared through a multiplexer that
       synthesis merges into the pointer adder. In gates its low bits stay
       unknown after reset in a four-state simulation, so ``res_valid`` is
       unknown, although every start value clears in silicon.
     - minor
     - The clear is a module of its own, which synthesis keeps as the last
       gate before the flops.
     - ``make four-state`` on the final netlist: ``res_valid`` and
       ``res_last`` known on the final netlists of the base and B1 (runs 18
       and 20).
   * - P6
     - In functional mode ``scan_out[i]`` shows the last flop of chain i. On
       run 18's final netlists six chains end on a data register without
       reset, so ``scan_out`` bits 0, 2 to 5 and 7 stay unknown after reset.
       The RTL and the synthesized netlist tie ``scan_out`` low, so only the
       netlist check shows it.
     - minor
     - The scan stitch ends each chain on a flop of its own, D tied low and
       clocked from the root of the chain's clock and placed beside the
       chain's last flop (flow/scan_stitch.tcl).
     - ``make four-state`` and ``make b1-four-state`` fail on run 18's
       final netlists and pass on run 20's, which have the end flops
       (runs/route-20.rst); ``make l8-four-state`` passes on run L8-3's.

Each serious finding's run is to be shown failing once with the fix taken out
of a copy of the design. The change made to the copy and the runs that failed
were as follows:

* R1: with the readout term taken out of the lag channel's gate enable,
  ``readout`` and ``workload`` fail.
* R2: with the accept term taken out of the sums' read and write slots,
  ``readout``, ``backpressure`` and ``reset_random`` on ``readout`` fail.
* R3: with the resampler turning its buffer tag at each frame start instead
  of taking the frame's tag, every run except ``reset_random`` on
  ``workload`` and the two ``reset_sweep`` runs fails.
* R3: with ingest writing in any cycle its hold register has a word, so that
  a write can take a read slot, ``limits``, ``malformed``, ``refswap`` and
  ``reset_fabric`` fail.
* R5: with the holding set's gate always enabled, so that the copy follows
  the column queue, every run except the two ``reset_sweep`` runs fails.
* R5: with the output shift loaded in every cycle instead of at the
  resampler's output start, every run except the two ``reset_sweep`` runs
  fails.
* R6: with the abort word taken out of the output stream, ``reset_core`` and
  ``reset_sweep`` fail.
* R8, base part: with the older frame's accept flag tied to 1 in the binned
  product condition, ``readout`` and ``reset_random`` on ``readout`` fail.
  The second run of ``readout`` starts on the second frame of pair 3, after
  four frames skipped during the first readout, so the copy takes a binned
  lag 3 product with pair 0 and its count word reads 2 where 1 is expected
  (``word 5653: expected 05406000000000001 got 05406000000000002``).
* D2: with the drain after a cut going to idle instead of the clear pass,
  ``reset_fabric`` fails.
* D3: with a truncated frame no longer setting the gap flag, ``malformed``
  fails.
* D3, buffer part: with the write tag also turned by a truncated frame,
  ``malformed`` fails. Its frame cut after 40 words between two good frames
  at full rate sends the next frame into the buffer of the frame before the
  cut, which is not yet resampled. The first mismatch is word 30, in the
  first readout.
* D4: with a frame stored as a valid partner only when it was also accepted,
  ``readout``, ``reset_fabric`` and ``reset_random`` on ``readout`` fail.
* D5: with the reference slot taken at the frame's last word instead of its
  first, ``refswap`` and ``malformed`` fail.

The R8 and D3 buffer copies were taken from the RTL as of 44e75ac. Both pass
every run with the ``readout`` and ``malformed`` cases as they stood before,
and fail only with the cases as extended for them.

Some fixes were taken out without any run failing, so they are not shown by
the bench:

* R5, accept part: the history was given ``accept_frame`` in place of the
  flag carried with the word. This change is equivalent, so no stimulus can
  show it. ``accept_frame`` loads only at the end of a phase-0 cycle, and a
  word is offered to the history only in a phase-0 cycle, with the flag taken
  in the phase-1 cycle before it. The history therefore sees the same flag in
  every cycle in which ``word_valid`` is high, and it reads the flag in no
  other cycle. The resampler's half is proved by k-induction (SymbiYosys,
  smtbmc with z3) in ``tests/formal/run.sh``, with ingest's phase register
  in front of the resampler, and ``make ci`` runs it. The same harness finds a
  counterexample at step 31 on a copy that loads ``accept_frame`` from
  ``frame_decided``, a cycle late. The history's half rests on reading
  history.sv, where every use of the flag is qualified by ``word_valid`` or a
  rank's valid bit.
* R7: the reset term was taken out of every gate enable. The flops behind
  these gates start from random values only at gate level, so the check is
  left to the sign-off gate-level runs.
* D1: the two retiming flops after each reset synchronizer were bypassed. In
  RTL simulation every flop sees the asynchronous assertion on the same edge,
  so the hazard needs gate-level timing.

R4 and R11 could not be taken out in a few lines. The line buffer depth sets
the row addressing and load order across the resampler. The ingest buffer
slots, the resampler's steps and the history's word pipeline all follow the
one phase flop, so a frame cannot start on an odd cycle without reworking
them. Their stimuli are in the cases, and they are checked as follows:

* R4: ``workload`` sends 24 frames back to back. 22 of its 23 drift reports
  carry a fractional row shift, and the run's last frame gives no report, as
  the interface note states. The bench fails a report whose latency is above
  400 or more than one cycle above the first report's, and one that reaches
  the port before its latency has passed or more than 64 cycles after. On
  the RTL as of 44e75ac every report gives the same latency and the run
  prints ``FIGURE latency_cycles 241``.
* R11: ``limits`` has one idle cycle between its first two frames and a
  one-word ``STATUS`` between the second and the third. A monitor on a copy
  of the bench showed the second frame's resampling start 514 cycles after
  the first, one cycle later than its input allowed, and the third start 512
  cycles after the second, where lag channel 0 reads the third frame's first
  word one cycle before it writes the second frame's last word. The bench
  does not watch the macro ports, so a read that meets a write would show
  only as a wrong word in the readout. The first frame has no lag partner, so
  at the idle cycle only the history and sums macros hold a last write.

R9 and R10 were run on the clock trees of runs 4 and 5, with placement
estimates only, since no routed database exists yet:

* R9: every macro clock pin is its own sink on a buffer of its own. In run 5
  the macros lead the mean register arrival by 25 to 43 ps at ss, and hold
  closed at ss, tt and ff with 7,288 delay cells at the tree stage and 392
  more at global route (run 4: 6,740 and 357). The skew target is missed, by
  the latest registers rather than by the macros (runs/clock-tree-5.rst).
* R10: ``make clock-check`` measures skew over flop and macro clock pins
  only. It was shown failing on a broken tree database, with a macro clock
  moved to the clock root and with four delay cells before one flop
  (tests/flow/test_clock_tree_check.sh). With the gates left out it still
  reads 105.0 ps at ss on run 5, so the finding's fix is in place but the
  target is not met.

P1 to P4 were shown failing on the RTL of release 1.0 (commit 6a852d3's
``rtl/``) with the current testbench, ``signoff run --only bench``: the
runs ``readout +then=run_decision`` (``STOP`` 226 cycles after the last input
word, status shows 0 accepted frames, the header counts 1), ``reset_core
+then=ref_reset`` (reset 94 cycles after the last input word, drift report
``00f100ff`` against ``fcf100ff`` as loaded) and both ``reset_sweep`` runs
(3 words left, ``readout_lost`` 0 and 0 words lost) fail; ``+test=reset_status``
alone fails there too (status after 113 words shows ``readout_busy`` 0 with no
loss). All pass on the current RTL. P5's check fails on the base's
synthesized netlist of that RTL (``res_valid`` and ``res_last`` unknown at
26.6 ns) and passes on the current one.
