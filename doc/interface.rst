Lopperblade-XPC interface
=========================

Lopperblade-XPC takes frames of photon counts on an 18-bit input stream in the
``clk_core`` domain and returns replies, status, per-frame drift reports and
accumulated correlations on a 64-bit valid/ready stream in the ``clk_fabric``
domain. This note defines everything that can be seen at the ports, so that the
block can be verified from it. The numerical definitions of registration,
resampling and accumulation are in the specification (Lopperblade-XPC
specification, section Algorithms).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.024 GHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 800 MHz or slower, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``px_valid``
     - in
     - 1
     - ``clk_core``
     - input word valid, no back-pressure
   * - ``px_data``
     - in
     - 18
     - ``clk_core``
     - [17:16] word kind, [15:0] payload
   * - ``res_valid``
     - out
     - 1
     - ``clk_fabric``
     - result word valid
   * - ``res_ready``
     - in
     - 1
     - ``clk_fabric``
     - result word accepted when high together with ``res_valid``
   * - ``res_data``
     - out
     - 64
     - ``clk_fabric``
     - result word
   * - ``res_last``
     - out
     - 1
     - ``clk_fabric``
     - last word of a packet

Every input is sampled and every output is driven by a flop at the port, so a
word presented in cycle n is seen by the logic in cycle n+1. ``scan_en`` must
be 0 in functional mode.

Input stream
------------

A word is taken in every ``clk_core`` cycle in which ``px_valid`` is 1. There
is no back-pressure. The kind in ``px_data[17:16]`` selects the meaning of the
payload.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload
   * - 0
     - ``PIXEL``
     - two pixels of the open frame, even pixel in [7:0], odd pixel in [15:8]
   * - 1
     - ``FIRST``
     - as ``PIXEL``, and the first word of a new frame
   * - 2
     - ``HEADER``
     - first word of a configuration packet
   * - 3
     - ``DATA``
     - following word of a configuration packet

Frames
~~~~~~

A frame is 32 rows of 32 pixels, 8 bits each, in raster order. It is sent as
512 pixel words: one ``FIRST`` and 511 ``PIXEL`` words. Word w carries pixels
(x, y) = (2(w mod 16), w / 16) and (2(w mod 16) + 1, w / 16). The words of a
frame need not be in consecutive cycles. Idle cycles and configuration words
may come between them. A frame is complete when its 512th word arrives, and
this word is called the frame's last input word.

Frames are numbered from 0 after a core reset. Only complete frames get a
number (the frame index, 16 bits, wrapping).

Malformed input is handled as follows.

* A ``FIRST`` word while a frame is open and has fewer than 512 words
  truncates that frame. The truncated frame is dropped. It is not registered,
  resampled or stored, its buffer is reused by the new frame, and
  ``frames_truncated`` counts it. The next complete frame carries a gap flag,
  so that it has no valid lag partner (see Runs and lags below).
* A ``PIXEL`` word with no open frame (before the first ``FIRST``, or after a
  frame's 512th word) is dropped and counted in ``words_dropped``.

The input stream can deliver one frame per 512 cycles. Every complete frame
is registered, resampled and entered into the history, whether or not it is
accumulated.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is one ``HEADER`` word followed by the number of ``DATA`` words that
its opcode needs. Its words need not be consecutive, and pixel words of a
frame may come between them. The header holds the opcode in [15:12] and an
argument in [11:0].

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - argument
     - data words
     - action
   * - 1
     - ``WRITE``
     - [7:0] register address
     - 2: value[15:0], value[31:16]
     - writes a register
   * - 2
     - ``READ``
     - [7:0] register address
     - 0
     - sends a register reply
   * - 3
     - ``REF``
     - [6:0] first reference word address, [11:7] count - 1
     - 4 per reference word, bits [15:0], [31:16], [47:32], [63:48]
     - writes count reference words at consecutive addresses (modulo 128)
   * - 4
     - ``STATUS``
     - ignored
     - 0
     - sends a status packet
   * - 5
     - ``START``
     - ignored
     - 0
     - starts a run
   * - 6
     - ``STOP``
     - ignored
     - 0
     - ends the active run early

A packet takes effect when its last word arrives. A ``REF`` packet writes
each reference word as soon as its four data words have arrived.

* A ``HEADER`` that arrives before the open packet has all its data words cuts
  that packet. The cut packet has no further effect (reference words already
  complete stay written) and is counted in ``packets_malformed``. The new
  header is then decoded normally.
* A ``HEADER`` with an opcode not in the table is counted in
  ``packets_malformed`` and opens no packet.
* A ``DATA`` word with no open packet is dropped and counted in
  ``words_dropped``.

Registers
---------

Registers are 32 bits wide. Unused bits read 0. A write to an address that is
not in the table, or to ``ID``, is ignored. A read of an address that is not
in the table returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - [31:0] read only
     - 0x4C58_0100 + LAG_CHANNELS
     - block identity, version 1, channel count in [7:0]
   * - 0x01
     - ``RUN_FRAMES``
     - [14:0]
     - 1024
     - accepted frames per run. A written value is limited to 1 to 16,384
       (0 gives 1, anything above 16,384 gives 16,384). A write at or below
       the count that the active run has accepted ends the run at once, as
       ``STOP`` does.
   * - 0x02
     - ``REF_SLOT``
     - [0]
     - 0
     - reference slot for frames that start from now on
   * - 0x03
     - ``PRODUCT_SHIFT``
     - [4:0]
     - 16
     - right shift of the spectrum product (specification, section
       Algorithms)
   * - 0x04
     - ``REPORT_ENABLE``
     - [0]
     - 0
     - 1 sends a drift report for every complete frame

A register write takes effect in the cycle after its last data word is taken.
``REF_SLOT`` is latched for each frame when its ``FIRST`` word is taken, and
both axes of that frame use the latched slot. ``PRODUCT_SHIFT`` is latched at
the same point.

Reference memory
----------------

The reference memory holds 128 words of 64 bits. Word address
a = 64 slot + 32 axis + k (slot 0 or 1, axis 0 for rows and 1 for columns,
k = 0 to 31) holds the reference spectrum bin k in [31:0] and bin k + 32 in
[63:32]. Each bin is a complex number with the real part in its low 16 bits
and the imaginary part in its high 16 bits, both two's complement.

Registration reads the slot of a frame on 64 consecutive cycles, from L + 38
to L + 101, where L is the cycle in which the frame's last input word is at
the pins. Reads win the memory port. A reference word that completes while the
port is busy waits in a queue of 16 words, plus the register that drives the
write data, and is written on a free cycle, in order. Every reference word
takes four input words, so at most 17 words can be waiting at the end of one
read window, and no reference word is ever lost.

The memory is not cleared by reset. Its contents are undefined after power-up
and stay as written across resets.

A frame uses the slot latched at its ``FIRST`` word for both axes. Software
may rewrite a slot once no frame in flight uses it: after the slot was
switched with ``REF_SLOT``, the old slot may be rewritten 1,024 cycles after
the last input word of the first complete frame that uses the new slot. A
write into a slot that a frame in flight is reading gives that frame an
undefined shift, but nothing else is affected.

Runs and lags
-------------

``START`` begins a run. A frame is accepted (``accept_frame`` is 1) when, at
the cycle its shift becomes known, a run is active, the run has accepted fewer
than ``RUN_FRAMES`` frames, and no readout is pending or under way. A run ends
when it has accepted ``RUN_FRAMES`` frames, or when ``STOP`` arrives. When the
last accepted frame has left the lag pipelines, readout starts. The readout
packet then carries every accumulator and per-pixel sum, and every word read is
cleared to 0. Frames whose shift becomes known while a readout is pending or
under way are skipped. They are registered, resampled and stored in the
history as usual, and counted in ``frames_skipped``. Frames outside a run and
outside a readout are neither accepted nor skipped.

The readout belongs to its run from the moment the run ends. At that point
``runs_completed`` counts it, its header takes ``frames_skipped``, and that
counter is cleared. The readout then waits until the pipelines have drained,
and a frame decided during that wait is skipped.

A readout is pending from its run's end until its header is written, and
under way from then until its last word has been written to the result FIFO.
That end holds for ``readout_busy``, for refusing ``START``, for skipping
frames and for dropping drift reports. For a fabric reset the readout stays
under way until its last word has left the port, so a cut also counts the
words still waiting in the FIFO and the output stage. The next readout's
header waits for that point too.

``START`` while a run is active, or while a readout is pending or under way,
is refused and counted in ``commands_refused``. ``STOP`` with no active run
is refused and counted too. A ``STOP`` that ends a run that accepted no frame
still sends a readout packet, with all counts 0.

Each complete frame t also carries a valid flag, which is 1 for every
complete frame. The gap flag of the first complete frame after a truncated
one marks every frame and pair stored before it invalid, so that frame has no
valid lag partner. Lag channel c accumulates, for every pixel p:

* raw lag k (channels 0 to 3, k = 1, 2, 3, 4): acc[p] += I(t, p) I(t - k, p)
  when frame t is accepted and frame t - k is valid;
* binned lag k (channels 4 to 7, k = 3, 4, 5, 6, that is 6, 8, 10, 12 raw
  frames): on the second frame of pair j, acc[p] += B(j, p) B(j - k, p), with
  B(j, p) = I(2j, p) + I(2j + 1, p), when both frames of pair j are accepted
  and both frames of pair j - k are valid.

I(t, p) is the resampled pixel. The per-pixel sums add I(t, p) for every
accepted frame. Pairs are counted from the first complete frame after a core
reset or after a gap: that frame is the first of a pair. Every channel also
counts the frames (raw) or pairs (binned) that took a product in the run.

After a core reset the history holds no valid frame, and every accumulator,
sum and history word is cleared by a pass of 256 cycles. With LAG_CHANNELS of
6 or 7, the channels for the longest binned lags (binned 6, then binned 5) are
left out.

Timing of commands
~~~~~~~~~~~~~~~~~~

``START`` and ``STOP`` act 4 cycles after their header word is taken. A frame
whose accept decision comes (cycle L + 230 or L + 231, see the specification,
section Frame timing) at least 8 cycles after that
point sees the new run state. A
command within 8 cycles of a frame's decision may act before or after it: the
order is free there. Whichever order is taken, the frame's acceptance, the
readout packet, the status packet and ``commands_refused`` all agree with it.

Result stream
-------------

A word is transferred in each ``clk_fabric`` cycle in which ``res_valid`` and
``res_ready`` are both 1. Once ``res_valid`` is 1, ``res_data`` and
``res_last`` hold until the word is transferred. Words are grouped into
packets, and ``res_last`` marks the last word of each. Packets never
interleave. Bits [63:60] of a packet's first word give its type.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - words
   * - 1
     - register reply
     - 1
   * - 2
     - status
     - 3
   * - 3
     - drift report
     - 1
   * - 4
     - readout
     - 1 + 9 (1 + 512) at 8 channels, 1 + (LAG_CHANNELS + 1) 513 in general
   * - 7
     - abort
     - 1

Register reply
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - 1
   * - [55:48]
     - register address
   * - [31:0]
     - register value at the cycle the ``READ`` took effect

Other bits are 0.

Status packet
~~~~~~~~~~~~~

Counters are 16 bits wide unless stated, start at 0 after a core reset and
wrap. A status packet is formed when its request takes effect, 4 cycles after
the header, and reflects that cycle.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [63:60]
     - 2
   * - 0
     - [59]
     - ``run_active``
   * - 0
     - [58]
     - ``readout_busy``: a readout is pending or under way
   * - 0
     - [57]
     - reserved, 0
   * - 0
     - [56]
     - ``readout_lost``: a readout was cut since the last status packet
   * - 0
     - [55:48]
     - ``commands_refused`` (8 bits)
   * - 0
     - [47:32]
     - ``frames_truncated``
   * - 0
     - [31:0]
     - ``frames_received``: complete frames since reset (32 bits)
   * - 1
     - [63:48]
     - ``words_dropped``
   * - 1
     - [47:32]
     - ``packets_malformed``
   * - 1
     - [31:16]
     - ``reports_dropped``
   * - 1
     - [15:0]
     - ``readout_words_lost``: result words of cut readouts not sent since
       the last status packet
   * - 2
     - [47:32]
     - ``frames_skipped``: frames skipped since the last readout started
   * - 2
     - [31:16]
     - ``run_accepted``: frames accepted by the current or last run
   * - 2
     - [15:0]
     - ``runs_completed``: readouts started since reset

Other bits are 0. ``readout_lost`` and ``readout_words_lost`` are cleared
when the status packet is formed. An event in the same cycle is reported in
the next status packet. A status formed around a cut in the readout's
writing shows the readout either still busy, with the loss in the next
packet, or ended with ``readout_lost`` set and its words counted, never ended
without the loss. A status formed while a readout's last words wait at the
port already shows ``readout_busy`` 0, and a cut then is reported in the
next packet. Bit [57] of word 0 is reserved for a later stepping.

Drift report
~~~~~~~~~~~~

When ``REPORT_ENABLE`` is 1, every complete frame gives one report, formed
at the frame's first accumulator write slot.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - 3
   * - [59]
     - ``accept_frame``
   * - [58]
     - valid flag
   * - [57:42]
     - frame index
   * - [41:32]
     - latency: cycles from the last input word to the first accumulator
       write slot of the frame
   * - [31:24]
     - row shift (y) in 1/16 pixel, two's complement, -64 to 64
   * - [23:16]
     - column shift (x) in 1/16 pixel, two's complement, -64 to 64
   * - [15:8]
     - row peak lag, two's complement, -32 to 31
   * - [7:0]
     - column peak lag, two's complement, -32 to 31

A report that finds the previous report not yet sent, or a readout pending or
under way, is dropped and counted in ``reports_dropped``. The last frame of a
run that ends on ``RUN_FRAMES`` therefore gives no report, because its report
is formed after the run has ended.

Readout packet
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - header
     - [63:60]
     - 4
   * - header
     - [59:56]
     - LAG_CHANNELS
   * - header
     - [55:40]
     - run number (``runs_completed`` before this readout)
   * - header
     - [31:16]
     - frames skipped during the previous readout
   * - header
     - [15:0]
     - frames accepted by this run
   * - count
     - [63:60]
     - 5
   * - count
     - [59:56]
     - channel c, or 15 for the sums
   * - count
     - [55:48]
     - lag in raw frames (1, 2, 3, 4, 6, 8, 10, 12), 0 for the sums
   * - count
     - [31:0]
     - frames or pairs that took a product, or frames summed

Other bits are 0.

After the header come, for each channel c = 0 to LAG_CHANNELS - 1 and then
for the sums, one count word and 512 data words. Data words 2a and 2a + 1 of
a section hold the accumulators of pixels 4a to 4a + 3 (a = 0 to 255, pixel
index p = 32 y + x): word 2a holds pixel 4a in [31:0] and 4a + 1 in [63:32],
word 2a + 1 holds 4a + 2 and 4a + 3. The last data word of the sums carries
``res_last``.

Abort word
~~~~~~~~~~

Type 7 in [63:60], other bits 0, always with ``res_last``.

Order of packets
~~~~~~~~~~~~~~~~

The result unit holds one pending status packet, one pending register reply
and one pending drift report. At each packet boundary it starts, in this
order of priority, a pending status, a pending register reply, a pending drift
report, a pending readout.

* A ``STATUS`` request while a status packet is pending is merged with it.
* A ``READ`` while a register reply is pending is refused and counted in
  ``commands_refused``.
* A ``STATUS`` or ``READ`` during a readout is answered after the readout
  packet ends.
* ``res_ready`` may stay low for any time. The result words then wait, drift
  reports are dropped as stated, and frames are skipped as long as the readout
  is pending or under way. Nothing else is lost.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. Each must be held low for at least 16 cycles of ``clk_core`` and 16
cycles of ``clk_fabric`` (20 ns at the nominal clocks). The specification
derives this length. Resets need a ``clk_fabric`` period of at most 2.9 ns.
Both resets may be asserted together, in any order.

While a reset is low, and until it has been released through its
synchronizers, the port behind it takes no transfer, apart from result words
that leave before ``res_valid`` falls. ``px_valid`` is ignored during a core
reset. ``res_valid`` falls within three fabric cycles of
``rst_fabric_n`` falling. A word transferred before then has been sent.
``res_ready`` is ignored from then until the release.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n`` alone
     - All core state returns to its reset value. Registers take their reset
       values, counters are cleared, the open frame and the open packet are
       dropped, every frame in flight is lost, the run ends without readout,
       and the history holds no valid frame. Reference words whose four data
       words arrived before ``rst_core_n`` fell are written. The result FIFO
       is emptied on both sides. If the fabric side had sent part of a packet, it finishes
       the word it is offering and, unless that word carried ``res_last``,
       sends one abort word. After the release the clear pass of 256 cycles
       zeroes every accumulator, sum and history word. The core reset ends
       four core cycles after ``rst_core_n`` rises, when its synchronizer and
       retiming flops release. A word sampled at the fifth rising edge of
       ``clk_core`` after ``rst_core_n`` rises, or later, is taken, or from
       the sixth when ``rst_core_n`` rises within a setup time of a
       ``clk_core`` edge. One sampled earlier is ignored.
   * - ``rst_fabric_n`` alone
     - The output stream and the result FIFO are reset on both sides, and
       ``res_valid`` stays 0 until the release. The FIFO contents and the packet
       that was being sent are lost, and no abort word is sent. Packets still
       pending in the result unit are kept and sent after the release. A
       readout that was under way, as the cut counts it (Runs and lags), is
       cut. Its unsent words are counted in ``readout_words_lost`` and
       ``readout_lost`` is set. A cut before the readout's last word was
       written is followed by a clear pass of every accumulator and sum
       before a frame can be accepted again. A later cut finds them all read
       and cleared, so it has no clear pass and a run started since keeps its
       data. Registers, counters,
       the history and the run state are kept. A run that was active goes on.
   * - both, falling within one fabric cycle of each other
     - as ``rst_core_n``, and no abort word is sent. A fabric reset that
       falls later may come after the abort word.
