Lopperblade-XPC specification
=============================

Lopperblade-XPC is the drift-compensated speckle correlator of an in-situ XPCS
reduction ASIC. It takes 32 x 32 frames of 8-bit photon counts at up to two
million frames per second, measures each frame's drift against a reference,
shifts the frame back by bilinear resampling and accumulates multi-tau
intensity correlations for every pixel. It is one flat ASAP7 block with 14 SRAM
macros at eight lag channels (the eight-channel derivative), or 12 at the
released base's six, clocked at 1.024 GHz. The ASIC places four copies, one per detector
region.

The ports, packets and registers are defined in the Lopperblade-XPC interface
note. This document defines what the block computes, bit for bit, and how it
is built.

Algorithms
----------

All arithmetic is on two's complement integers. ``>>`` is an arithmetic shift
right (rounding toward minus infinity). ``sat(v, n)`` limits v to the n-bit
signed range.

Projections
~~~~~~~~~~~

For frame I(x, y) (x, y = 0 to 31) the row sums are R[y] = sum over x of
I(x, y) and the column sums are C[x] = sum over y of I(x, y), 13 bits each
(0 to 8160). The row sums give the vertical (y) shift and the column sums the
horizontal (x) shift. In what follows, axis 0 is the rows and axis 1 the
columns.

Transform
~~~~~~~~~

One 64-point transform ``F`` serves all four transforms of a frame. It is the
radix-2 decimation-in-frequency transform, computed in six stages on 20-bit
complex values. Stage s (s = 1 to 6) has span h = 64 / 2^s. For every block
start b (a multiple of 2h) and j = 0 to h - 1, with u = v[b + j] and
w = v[b + j + h]::

    v[b + j]     = u + w
    v[b + j + h] = rot(u - w, j * 32 / h)      (stages 1 to 5)
    v[b + j + h] = u - w                        (stage 6)

``rot(z, m)`` multiplies by the twiddle W^m = exp(-2 pi i m / 64), quantized
to wr = round(16384 cos(2 pi m / 64)) and wi = round(-16384 sin(2 pi m / 64))::

    re = (zr * wr - zi * wi + 8192) >> 14
    im = (zr * wi + zi * wr + 8192) >> 14

For m = 0 and m = 16 this is exact (multiplication by 1 and by -i), so the
hardware need not multiply there. After stage 6, v[p] holds output bin
bitrev6(p). Every intermediate value fits in 20 bits for the inputs below, so
no stage saturates.

Correlation
~~~~~~~~~~~

For each axis of a frame, with the projection P (R or C):

1. Forward transform of x[n] = P[n] for n < 32 and x[n] = 0 for n >= 32
   (imaginary parts 0): X = F(x).
2. Product with the conjugate reference bin Q[k] of the frame's slot and
   axis, with the frame's ``PRODUCT_SHIFT`` value s::

       pr = Xr * Qr + Xi * Qi
       pi = Xi * Qr - Xr * Qi
       Pr = sat((pr + r) >> s, 13),  Pi = sat((pi + r) >> s, 13)

   with r = 2^(s - 1) for s > 0 and r = 0 for s = 0.
3. Inverse transform, computed as the forward transform of the conjugate:
   Y = F(Pr - i Pi), and the correlation is c[n] = re(Y[n]) (20 bits).
   This is 64 times the circular cross-correlation of the projection with the
   reference projection, so c peaks at the lag d by which the frame is
   displaced.
4. Peak: n0 is the index of the largest c[n]. Among equal values the
   smallest n wins. The peak lag is n0 for n0 < 32, else n0 - 64.
5. Fit, with cm = c[(n0 - 1) mod 64], c0 = c[n0], cp = c[(n0 + 1) mod 64]::

       N = cp - cm,  D = 2 c0 - cm - cp          (D >= |N| >= 0)
       f = 0                                     if D = 0
       f = sign(N) * ((16 |N| + D) div (2 D))    otherwise, -8 <= f <= 8

   f is the subpixel offset in 1/16 pixel, the three-point parabolic vertex
   rounded to the nearest step (halves away from zero).
6. Shift: S = min(64, max(-64, 16 lag + f)), in 1/16 pixel.

The frame's shifts are Sy (rows) and Sx (columns). The peak lags before
clamping are kept with the frame for the drift report and for the later
stepping.

Resampling
~~~~~~~~~~

The resampled frame is J(x, y) = I(x + Sx/16, y + Sy/16), interpolated
bilinearly. With ix = Sx >> 4, fx = Sx mod 16 (0 to 15) and likewise iy,
fy, and with I = 0 outside 0 to 31 on either axis::

    a = I(x + ix, y + iy)        b = I(x + ix + 1, y + iy)
    c = I(x + ix, y + iy + 1)    d = I(x + ix + 1, y + iy + 1)
    J = ((16 - fx)(16 - fy) a + fx (16 - fy) b + (16 - fx) fy c + fx fy d + 128) >> 8

J is 8 bits (0 to 255).

History and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

The history keeps, for every pixel, the last four resampled frames and the
last six pair-binned frames B(j, p) = J(2j, p) + J(2j + 1, p) (9 bits). The
lag products and sums are as the interface note defines under Runs and lags.
Products are 16 bits (raw) or 18 bits (binned), and accumulators and sums are
32 bits. A run of at most 16,384 frames cannot overflow them, because
16,384 x 255^2 and 8,192 x 510^2 are both below 2^31.

Flags
~~~~~

Each complete frame gets two flags when its shift is known:

* ``accept_frame``: the run is active, has accepted fewer than
  ``RUN_FRAMES`` frames, and no readout is pending or under way;
* valid: 1 for every complete frame.

Both are stored with the frame in the history. A lag partner needs only its
valid flag, and the current frame or pair needs ``accept_frame``. A gap flag
(the first complete frame after a truncated one) marks every stored frame and
pair invalid when it reaches the history, and restarts the pair count. The
history is also invalid after a core reset.

Frame timing
------------

A frame is 512 words of two pixels, so every unit from the resampler on
handles one frame per 512 cycles. L is the cycle in which a frame's last input
word is at the pins. The table gives the real pipeline of the block, taken
from the unit sections below, for the budget of at most 400 cycles from the
last input word to the first accumulator write.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - ``frame_done``, projection stream starts (P0)
     - L + 2
   * - forward transform input, rows then columns
     - L + 2 to L + 65
   * - reference reads, 64 cycles
     - L + 38 to L + 101
   * - inverse transform input, rows then columns
     - L + 66 to L + 129
   * - row shift known
     - L + 169
   * - ``shift_valid`` (column shift known)
     - L + 202
   * - resampler frame start R, on an even cycle
     - L + 203 or L + 204
   * - ``accept_frame`` and ``valid_frame`` load
     - R + 27, that is L + 230 or L + 231
   * - first resampled word to the history
     - R + 28
   * - first accumulator write slot (``first_write``)
     - R + 37, that is L + 240 or L + 241
   * - last word of the frame to the history
     - R + 538

The sustained workload measures 241 cycles on every frame (bench run
``workload``), so 159 cycles of the budget are left. Frame n's buffer is
rewritten by frame n + 2 from 1,024 + 16r cycles after frame n's first pixel
(row r). The last read of a buffer word comes at least 242 cycles before that
rewrite (resampler section).

Resets and run length
~~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 16 cycles of ``clk_core`` and 16
cycles of ``clk_fabric``. The packet unit needs 6 cycles of the slower clock
(two synchronizer flops, two retiming flops and the FIFO pointer clear), and
every gated pipeline sees its reset within one cycle because each gate enable
is ORed with the reset. The reference queue has no reset and clears a power-up
state by popping its head in every cycle of ``rst`` after the first, so it
needs 17 such cycles. A pin held for 16 cycles of ``clk_fabric`` at 800 MHz is
low for at least 20 cycles of ``clk_core``, which gives 21 such cycles.
The bench's reset sweep passes at the minimum length.

A run accepts at most 16,384 frames, so that no accumulator can overflow
(16,384 x 255^2 and 8,192 x 510^2 are below 2^31).

Units
-----

The block is built from the units below. Every unit runs on ``clk_core``
except the read side of the result FIFO and the output stream, which run on
``clk_fabric``. A free-running phase bit ``phase`` (0 on even cycles, reset to
0) is made in ``ingest`` and given to every unit. Every macro that is
read-modify-written is read on cycles with ``phase`` = 0 at its pins and
written on cycles with ``phase`` = 1. The frame buffers are written with
``phase`` = 0 and read with ``phase`` = 1.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - macros (instance of the macro in its wrapper is ``u_macro``)
   * - ``ingest``
     - ``u_ingest``
     - ``u_buffer_a``, ``u_buffer_b`` (``sram_256x32``)
   * - ``registration`` with ``fft64``
     - ``u_registration``, ``u_fft`` inside it
     - ``u_reference`` (``sram_128x64``)
   * - ``resampler``
     - ``u_resampler``
     -
   * - ``history``
     - ``u_history``
     - ``u_frames``, ``u_sums`` (``sram_256x128``), ``u_binned`` (``sram_256x256``)
   * - ``lag_channel``
     - ``g_lag[c].u_lag``, c = 0 to LAG_CHANNELS - 1
     - ``u_acc`` (``sram_256x128``)
   * - ``packet_unit``
     - ``u_packet``
     - result FIFO in flops

Channel c = 0 to 3 is raw lag c + 1, and c = 4 to 7 is binned lag c - 1.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals are ``clk_core`` unless stated. Pulses are one cycle wide.

``ingest`` to ``packet_unit``:

* ``cfg_valid``, ``cfg_header``, ``cfg_word[15:0]``: every ``HEADER``
  (``cfg_header`` = 1) or ``DATA`` word, in arrival order.
* ``frame_done`` (a frame completed; its index is ``frame_index[15:0]``),
  ``frame_truncated``, ``pixel_dropped``: event pulses.

``packet_unit`` to ``ingest``: ``ref_slot``, ``product_shift[4:0]``, latched
by ingest at each ``FIRST`` word and carried with the frame.

``ingest`` to ``registration``: the projection stream of a complete frame,
64 consecutive cycles: ``proj_valid``, ``proj_first``, ``proj_data[12:0]``, in
the order R[0] to R[31], then C[0] to C[31]. With ``proj_first`` come the
frame's ``proj_tag`` (buffer 0 = A, 1 = B), ``proj_gap``, ``proj_slot``,
``proj_shift[4:0]`` and ``proj_index[15:0]``.

``resampler`` and ``ingest``: frame buffer reads. ``buf_read``, ``buf_tag``,
``buf_addr[7:0]`` (word y * 8 + x / 4) from the resampler, in a cycle with
``phase`` = 0, present the read to the macro at the next cycle (``phase`` = 1),
and ``buf_data[31:0]`` is valid two cycles after the request (pixel x in
[7:0], x + 1 in [15:8], x + 2 in [23:16], x + 3 in [31:24]).

``packet_unit`` to ``registration``: ``ref_wr_valid``, ``ref_wr_addr[6:0]``,
``ref_wr_data[63:0]``, one complete reference word. Registration queues it
(17 words) and writes it on a cycle when no product read needs the port, also
while ``rst`` is high.

``registration`` to ``resampler``: ``shift_valid`` pulse with ``shift_x[7:0]``,
``shift_y[7:0]`` (1/16 pixel), ``lag_x[5:0]``, ``lag_y[5:0]`` and the frame's
``tag``, ``gap`` and ``index[15:0]``, held until the next ``shift_valid``.

``resampler``: latches the shift, lags, tag, gap and index at the start of
its frame (on an even cycle) and holds them until its frame's last word has
left. One cycle after that latch it loads ``accept_frame`` from
``accept_request`` (from ``packet_unit``) and ``valid_frame`` (1, reset 0). It
pulses ``frame_accepted`` to ``packet_unit`` when ``accept_frame`` loads with
1, and ``frame_decided`` for every frame. The latched lags, shifts, index and
both flags are outputs for the drift report.

``resampler`` to ``history``: ``word_valid`` (only in cycles with
``phase`` = 0, one word per two cycles), ``word_addr[7:0]``,
``word_pixels[31:0]`` (J of pixels 4a to 4a + 3, lowest pixel in [7:0]),
``word_first``, ``word_last``, ``word_accept``, ``word_ok`` (valid flag),
``word_gap``.

``history`` to every ``lag_channel``: ``lag_valid``, ``lag_addr[7:0]``, and
per channel ``lag_take[c]`` (the product condition of the interface note),
``lag_current[c]`` and ``lag_partner[c]`` (4 x 9 bits, pixel i in
[9i + 8 : 9i]; raw values are zero-extended), plus ``lag_first`` for the
first word of a frame. ``history`` also pulses ``first_write`` at a frame's
first accumulator write slot (drift report and latency), and gives
``pipe_busy`` while any accepted word is in its pipeline or in a lag channel.

``packet_unit`` to the macros for readout and clear: ``ro_valid``,
``ro_select[3:0]`` (channel, or 15 for the sums), ``ro_addr[7:0]``. The
selected unit reads that word on its next read slot and writes 0 on the
following write slot. The data, ``ro_data[127:0]`` with ``ro_data_valid``,
returns through a chain of registers from west to east, with a fixed latency
from ``ro_valid`` that the packet unit knows. ``clear_valid``,
``clear_addr[7:0]`` and ``clear_history`` write 0 into every accumulator and
sum word at that address (and into the history words when ``clear_history``
is 1), one address per cycle. Each lag channel and the history count their
product frames (``product_count[c][15:0]``, ``sum_count[15:0]``), cleared by
``count_clear``.

``packet_unit`` owns the run state, the registers and counters, the drift,
status, register and readout packets, the result FIFO (32 words of 65 bits in
flops, Gray pointers through ``sync_2ff`` in both directions) and the output
stream on ``clk_fabric``.

Wrappers and macro models
~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro sits in a wrapper (``sram_256x32``, ``sram_128x64``,
``sram_256x128``, ``sram_256x256``) with the ports ``clk``, ``ce``, ``we``,
``addr``, ``wdata`` and ``rdata``, and ``clock_gate`` holds the kit's
``ICGx2_ASAP7_75t_R`` with its test enable on ``scan_en``. Read data is valid
in the cycle after the access.

The simulation models in tb/models replace the kit's Verilog. At a clock edge
with ``ce_in`` high a write stores ``wd_in``, and ``rd_out`` gives the word
that the address held before the edge, so a write cycle reads first. With
``ce_in`` low ``rd_out`` holds. An unknown address or write enable with
``ce_in`` high, or an unknown ``ce_in`` with a possible write, makes every word
unknown. The design never uses ``rd_out`` after a write cycle or while
``ce_in`` is low, so it does not depend on either choice.

``history``
~~~~~~~~~~~

A resampled word arrives in a cycle w with ``phase`` = 0. The history reads
``u_frames`` for every word, ``u_binned`` for the words of the second frame of
a pair and ``u_sums`` for accepted words, with the address at the pins in
cycle w + 2, and writes them back in cycle w + 5. Each write shifts the stored
slots of the word by one and puts the new frame or pair into slot 0, so slot
k - 1 holds the lag k partner.

.. list-table::
   :header-rows: 1

   * - macro
     - slot s
     - pixel i of the slot
   * - ``u_frames``
     - [32s + 31 : 32s], frame t - 1 - s
     - [8i + 7 : 8i]
   * - ``u_binned``
     - [36s + 35 : 36s], pair j - 1 - s, bits [255:216] written 0
     - [9i + 8 : 9i]
   * - ``u_sums``
     - one 32-bit sum per pixel
     - [32i + 31 : 32i]

The history keeps the valid flags of the four stored frames and six stored
pairs, the accept flag of frame t - 1 and the pair phase. A lag partner needs
only its valid flag, so older accept flags are not kept. The flags move with
the last word of each frame. A word with ``word_first`` and ``word_gap``
clears every stored valid flag and makes its frame the first of a pair before
its own products are decided. A stored pair is valid when both of its frames
were valid.

Words are at least two cycles apart, so the word ranks and the lag bus load
only at the end of phase-0 cycles and hold each word for two cycles. The lag
bus is registered once at the history and once more at each lag channel's
input, so no hop is longer than about 95 um: the raw bus runs west to raw lag
4 and the binned bus east from the binned macro to binned lag 6. Every channel
then reads and writes in the same cycles.

.. list-table::
   :header-rows: 1

   * - signal
     - cycle, for a word in cycle w
   * - ``lag_valid``
     - pulse in w + 5 (``phase`` = 1)
   * - ``lag_addr``, ``lag_first``, ``lag_take``, ``lag_current``,
       ``lag_partner``
     - valid in w + 5, held through w + 6
   * - lag channel read, write
     - address at the pins in w + 6, write in w + 9
   * - ``first_write``
     - pulse in w + 9 for the word with ``word_first``, whether or not a
       channel takes it
   * - ``pipe_busy``
     - high from w + 1 to w + 9 for every accepted word, from a flop
   * - ``sum_count``
     - counts from w + 1 for the first word of an accepted frame

``pipe_busy`` is low until an accepted frame's first word reaches the
history. A count that is incremented in the cycle of ``count_clear`` is lost,
which cannot happen while the pipelines are empty.

A clear ignores the phase and zeroes ``u_sums``, and ``u_frames`` and
``u_binned`` as well when ``clear_history`` is 1. It does not change the
flags, which only reset and a gap clear. A clear must not meet an accepted
word, and a clear of the history must not meet any word. A readout or clear
takes the macro ports ahead of accumulation, and a clear ahead of a readout.

The clock gates are ``u_pipeline_gate`` (word ranks and lag bus, open at the
end of phase-0 cycles while a word is in the ranks), ``u_port_gate`` (macro
address, write data and read capture) and ``u_readout.u_gate``.

``lag_channel``
~~~~~~~~~~~~~~~

The parameter ``CHANNEL`` gives the channel number. Channels 0 to 3 multiply
the low 8 bits of each field, channels 4 to 7 all 9 bits. With the lag bus
valid in cycle b (w + 5 above):

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - b
     - ``lag_valid`` with ``lag_take``: operands and address registered
   * - b + 1
     - accumulator address at the pins (read), partial products current x
       partner[4:0] and current x partner[8:5]
   * - b + 2
     - read data captured, partial products added
   * - b + 3
     - 32-bit add of the product into each accumulator
   * - b + 4
     - write at the pins, exactly three cycles after the read

A word without ``lag_take`` does not touch the macro. ``product_count``
counts the words with ``lag_valid``, ``lag_take`` and ``lag_first``, from
cycle b + 1, and ``count_clear`` clears it. The channel's gate ``u_gate`` is
open while a taken word is between b and b + 3, while a readout of its macro
is between its request and its read capture, during a clear, and while
``rst`` is high.

Every gate in the history and the lag channels opens on ``rst``, so one cycle
with ``rst`` high puts all their control flops into their reset state. The
macros keep their contents, and the clear pass after a core reset zeroes them.

Readout and clear chain
~~~~~~~~~~~~~~~~~~~~~~~

The history and every lag channel hold one ``readout_stage``. Each has the
chain signals twice, with ``_in`` from the west neighbour and ``_out`` to the
east: ``ro_valid``, ``ro_select[3:0]``, ``ro_addr[7:0]``, ``ro_data_valid``,
``ro_data[127:0]``, ``clear_valid``, ``clear_addr[7:0]`` and
``clear_history``. Position 0 is the west end.

.. list-table::
   :header-rows: 1

   * - position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - unit
     - channel 3
     - channel 2
     - channel 1
     - channel 0
     - history (sums)
     - channel 4
     - channel 5
     - channel 6
     - channel 7

Channel c is at position 3 - c for c < 4 and c + 1 otherwise. The top
declares each chain signal as an array with index 0 to LAG_CHANNELS + 1, and
the unit at position p takes index p and drives index p + 1, so that a
generate loop over c connects ``g_lag[c].u_lag`` and ``u_history`` connects to
indices 4 and 5. The packet unit drives index 0 (``ro_data_valid`` and
``ro_data`` there are 0) and takes ``ro_data`` and ``ro_data_valid`` from
index LAG_CHANNELS + 1. The request and clear signals that leave the east end
are unused.

``ro_valid`` is a pulse in a phase-0 cycle, at most one every two cycles.
Along the chain the fields and data hold for two cycles, and each valid is a
pulse in the second of them, two cycles later at each stage. With
``ro_valid`` at the west end in cycle r, the unit at position p reads at its
pins in cycle r + 2p + 2 (``phase`` = 0) and writes 0 there in r + 2p + 3.
``ro_data_valid`` at the east end is a pulse in cycle r + 2 LAG_CHANNELS + 6
(r + 22 at 8 channels, ``phase`` = 0) for every unit, with ``ro_data`` valid
in that cycle and the one before.

The clear signals move one position per cycle, so every cycle can carry an
address. With ``clear_valid`` at the west end in cycle k, the unit at position
p writes 0 at its pins in cycle k + p + 2. A clear must not overlap a readout
whose requests are still in the chain.

``ingest``
~~~~~~~~~~

Every input port feeds a flop. For a word at the port in cycle n, the decode
runs in n + 1 and its results appear as below. L is the cycle of a frame's
last input word at the port.

.. list-table::
   :header-rows: 1

   * - signal
     - cycle
   * - ``cfg_valid``, ``cfg_header``, ``cfg_word``
     - n + 2, in arrival order
   * - ``frame_truncated``, ``pixel_dropped``
     - pulse in n + 2
   * - ``ref_slot``, ``product_shift``
     - sampled in n + 2 for a ``FIRST`` word in n
   * - ``frame_done``, ``frame_index``
     - pulse in L + 2, index held until the next ``frame_done``
   * - ``proj_valid``
     - L + 2 to L + 65, with R[y] in L + 2 + y and C[x] in L + 34 + x
   * - ``proj_first`` and the frame fields
     - ``proj_first`` in L + 2, fields held until the next ``proj_first``
   * - frame buffer write
     - buffer word from input words 2k and 2k + 1 at the pins in n + 4 (n
       even) or n + 5 (n odd), n being the cycle of word 2k + 1

``ref_slot`` and ``product_shift`` are sampled one cycle after the ``FIRST``
word is decoded. A register written by a data word in cycle n - 1 reaches
ingest as ``cfg_valid`` in n + 1, so the packet unit must show the new value
in n + 2, one cycle after ``cfg_valid``, for the frame to use it.

Complete frames alternate between ``u_buffer_a`` (tag 0, the first frame after
reset) and ``u_buffer_b``. The open frame always writes the buffer after the
last complete frame's, so a truncated frame and its successor share one.
The gap flag is set by a truncation and goes with the next complete frame.

Ingest writes a buffer word when its odd input word arrives, through a hold
register that waits for the next cycle with ``phase`` = 0 at the pins. Words
complete at most every two cycles, so one register is enough. The macro pins
carry a write in every cycle with ``phase`` = 0 that has one, and the
resampler's read in every cycle with ``phase`` = 1.

``buf_data`` is valid three cycles after the request, not two. Each macro's
read data is captured beside its macro, and the buffer is chosen by the
request's tag after the capture, so that no logic sits between a macro output
and its flop. With ``buf_read`` in cycle c (``phase`` = 0), the access is in
c + 1 and ``buf_data`` is valid in c + 3 only.

The row sums form a queue of 32 entries, to which the end of every row pushes
its total, so a complete frame holds R[y] at entry y. They need no copy: row y
of the next frame ends at L + 18 + 16y at the earliest, after R[y] has been
sent. The column sums form a queue of 16 entries of two columns that turns by
one entry for every pixel word, with row 0 written instead of added, so a
frame of 512 words ends with columns 0 and 1 at its head and a truncated frame
needs no clear. The queue is copied into a holding set at the end of L + 3, the
edge at which the next frame's first word can turn it at the earliest.

The row queue, the column queue and the holding set each sit behind a clock
gate (``u_row_gate``, ``u_column_gate``, ``u_hold_gate``), whose enables are
the row end, the pixel word and the copy, each ORed with ``rst``. Ingest
therefore takes ``scan_en``. The queues keep every second entry inverted, so
that a move takes a flop's QN output straight into the next flop.

``resampler``
~~~~~~~~~~~~~

The resampler starts reading a frame in cycle R, the first even cycle after
``shift_valid`` (R = V + 1 for ``shift_valid`` in an odd cycle V, V + 2 for an
even V), but no earlier than the previous frame's R + 512. The second bound
never holds a frame back, since frames complete at least 512 cycles apart and
registration has a fixed latency, so R - V is 1 or 2 for every frame.

Word w (0 to 255) of the read is requested in cycle R + 2w, from row
w / 8 + o and word w mod 8 of that row. The offset o is the whole row shift
iy = Sy >> 4, plus 1 when iy is negative, so that the 33 rows from iy to
iy + 32 that a frame uses, less at least one outside the frame, fit in 32 row
periods of 16 cycles. Rows outside 0 to 31 are not requested. The row read in
the period from cycle R + 16k goes to line buffer slot k mod 4. It is used from
R + 16k + 7 (just in time) or R + 16k + 23 until R + 16k + 54 at the latest, and
the slot's next row enters from R + 16k + 68, so the four slots carry the next
frame's first rows while the previous frame's last two are still in use.

A slot turns by one pixel pair every cycle and takes a row as 16 pairs in 16
consecutive cycles, the low pair of a word at the end of c + 3 and the high
pair one cycle later. A row enters at position 13 - q, with q = Sx >> 5, so
that input pairs g + q and g + q + 1, which output pair g needs, are at
positions 10 and 11 for every shift. Odd positions hold their pair inverted.

The shift, lags, gap and index come from the registration outputs, which hold
until the next ``shift_valid`` at least 512 cycles later. The tag and iy are
taken in R - 1, the shift for the datapath in R + 22 and the reported fields
in R + 25.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - R
     - first request, rows iy and iy + 1 requested by R + 30 (rows iy + 1 and
       iy + 2 when iy is negative)
   * - R + 23
     - first pixel pair selected, two pairs per step, four stages of
       selection and interpolation
   * - R + 26
     - ``latched_shift_x``, ``latched_shift_y``, ``latched_lag_x``,
       ``latched_lag_y``, ``latched_index`` and the gap valid, held until the
       next frame's R + 26
   * - R + 26
     - ``accept_request`` sampled
   * - R + 27
     - ``accept_frame`` and ``valid_frame`` loaded, ``frame_decided`` pulse,
       ``frame_accepted`` pulse when ``accept_frame`` is 1
   * - R + 28 + 2a
     - word a (``word_addr`` = a) with ``word_valid``, ``phase`` = 0,
       ``word_first`` on a = 0 and ``word_last`` on a = 255
   * - R + 538
     - last word

The first word therefore leaves in V + 29 (V odd) or V + 30 (V even), and the
even-cycle alignment costs one cycle at most. ``word_accept``, ``word_ok`` and
``word_gap`` are taken from the frame's flags in the cycle before each word.
With back-to-back frames the next frame's fields change in the cycle of the
previous frame's last word, whose flags were taken before.

Every frame's output takes exactly 512 cycles. With frames 512 cycles apart at
the input, R and the first word are exactly 512 cycles after the previous
frame's, so the first word stays at L + K + 29 or L + K + 30 for every frame,
K being registration's delay from L to ``shift_valid``. A frame whose last word
comes 512 + g cycles after the previous frame's starts 512 + g cycles after it
for even g and 512 + g - 1 or 512 + g + 1 for odd g, with its first word still
at L + K + 29 or L + K + 30.

``frame_accepted`` is the AND of ``frame_decided`` and ``accept_frame``, and
``valid_frame`` is a register of its own loaded with 1, so that a gate on
either flag's D net in the later stepping also holds ``frame_accepted`` and
the word flags. The lags stay in their registers from R + 26, one cycle
before the flags load, until the next frame's R + 26, after the frame's last
word flags were taken.

The buffer of frame n is rewritten by frame n + 2, whose first word arrives in
L + 513 at the earliest. Buffer word 8r + k (row r) is then written at the pins
in L + 518 + 16r + 2k at the earliest. Frame n reads the same word at the pins
in R + 16(r - o) + 2k + 1, at most L + K + 51 + 16r + 2k, with o = -3 for
iy = -4 and R = V + 2. The rewrite therefore comes at least 467 - K cycles
after the read (468 - K for odd K), 242 cycles at K = 225. The unit test
reaches exactly 1 cycle at K = 466 and sees corrupted words at K = 468.

``packet_unit``
~~~~~~~~~~~~~~~

The packet unit is built from ``config_parser`` (``u_parser``),
``register_file`` (``u_registers``), ``run_control`` (``u_run``),
``readout_sequencer`` (``u_readout``), ``status_counters`` (``u_counters``),
``packet_former`` (``u_former``), ``result_fifo`` (``u_fifo``) and
``output_stream`` (``u_stream``). Everything but the FIFO's read side and the
output stream runs on ``clk_core``.

Command timing
^^^^^^^^^^^^^^

Configuration words reach the unit as ``cfg_valid`` in n + 2 for a word at
the pins in cycle n. The table gives when each command acts.

.. list-table::
   :header-rows: 1

   * - command or event
     - effect
   * - ``WRITE`` (last data word in n)
     - register written at the end of n + 2, seen from n + 3
   * - ``REF`` (fourth data word of a reference word in n)
     - ``ref_wr_valid`` in n + 3
   * - ``READ`` (header in n)
     - reply holds the register value of cycle n + 3
   * - ``STATUS`` (header in n)
     - packet formed at the end of n + 3
   * - ``START``, ``STOP`` (header in n)
     - run state changes at the end of n + 3, ``accept_request`` is held low
       from n + 3 by ``STOP`` and rises in n + 5 after ``START``
   * - malformed packet, stray data word, refused command
     - counted at the end of the cycle in which the parser or the run control
       decides it, so a status requested by a later header includes it

A header that cuts a packet and has an unknown opcode counts 2 in
``packets_malformed``. Only [7:0] of a ``WRITE`` or ``READ`` argument is the
address. A status packet is formed when its request takes effect and waits as
a copy, so it reflects that cycle even when it leaves much later. A
``STATUS`` request while a formed packet still waits is dropped into it. A
request that arrives while the previous copy is still being written to the
FIFO is formed one or two cycles later. ``readout_lost`` and
``readout_words_lost`` are cleared when the packet is formed.

Runs and readout
^^^^^^^^^^^^^^^^

``accept_request`` is 1 while a run is active, has accepted fewer than
``RUN_FRAMES`` frames, no readout is pending or under way and no clear pass
runs. It is registered from the previous cycle's state and then ANDed with
``run_accepted`` < ``RUN_FRAMES`` and the absence of ``stop_request`` in the
cycle the resampler samples it (R + 26). A ``STOP`` or ``RUN_FRAMES`` write
that ends the run at the end of R + 26 or earlier therefore comes before the
frame, which is skipped. One that acts from R + 27 on comes after it, and a
``STOP`` in the cycle of the acceptance that fills the run is refused and
counted. A frame that is decided without being accepted while a readout is
pending or under way counts in ``frames_skipped``.

A readout counts as started when its run ends. ``runs_completed`` then counts
it, the header takes the run number and ``frames_skipped``, and
``frames_skipped`` restarts from 0. Its header is written when three
conditions hold at a packet boundary, after any waiting status, reply and
drift report.

* ``pipe_busy`` has been low for two cycles.
* Every accepted frame has had its ``first_write``. ``pipe_busy`` rises only
  when an accepted frame's first word reaches the history, two cycles after
  ``frame_accepted``, so the unit counts accepted frames until
  ``first_write`` arrives with ``accept_frame`` high.
* The FIFO has room for the header and the first count word.

Reads of the macros go out on ``ro_valid`` in cycles with ``phase`` = 0, one
per two cycles at most, channel by channel and then the sums, address 0 to
255 in each. A read leaves only when the FIFO has room reserved for its two
words, counting every word of every read still in the chain, so the chain
never needs to wait. The last read of a section also reserves the next
section's count word, which is written right after that read's data, and the
read slot after it stays empty so that the count word has its own write
cycle. ``ro_data[63:0]`` becomes data word 2a and ``ro_data[127:64]`` word
2a + 1. The readout ends when its last word is written to the FIFO, and
``count_clear`` is pulsed then.

The sequencer then holds the readout's tail until the release pointer shows
its last word sent. The tail is the unread words less the words of packets
committed since, which queue behind it. A fabric reset in that time is a cut
without a clear pass, and the next readout's grant waits for the tail to end.

The unit uses ``ro_data_valid`` and counts the reads in flight, so it does
not depend on the chain's latency.

Result FIFO
^^^^^^^^^^^

The FIFO holds 32 words of 65 bits in flops, 16 more than the plan. With the
chain's latency of 2 LAG_CHANNELS + 6 = 22 cycles, the FIFO write, the two
synchronizer stages each way and the issue slot, a word's entry comes free
about 31 core cycles after the read that fills it was decided. At 0.78 words
per core cycle (800 MHz at the port) that is 24 words in flight. With the
reads counted as above, 16 entries gave 0.64 words per fabric cycle in the
unit test, so a readout took 9,253 core cycles, 18.1 frame periods, and more
than the 16 frames that a run may skip. With 32 entries a readout takes 5,931
core cycles (0.997 words per fabric cycle, 11.6 frame periods).

Each entry is written through its own clock gate. These gates and those of
the reference queue leave the reset out of their enable. The entries have no
reset to see, and an entry clocked during a reset would overwrite a word that
the read side, not yet stopped, may still be sending.

The write pointer crosses to ``clk_fabric`` and the release pointer crosses
to ``clk_core``, both in Gray code through ``sync_2ff``. The read pointer
moves when a word enters the output stage, and the release pointer when a
word from the FIFO leaves the port, so the write side counts the words in the
output stage as used.

Result port
^^^^^^^^^^^

``res_valid``, ``res_data`` and ``res_last`` come straight from flops. A word
is transferred in a cycle with ``res_valid`` and ``res_ready`` both high, as
the interface note states. A sender that sees ``res_ready`` only through a
flop cannot keep that rule, since it learns of a transfer one cycle after it
must already show the next word. ``res_ready`` therefore only selects what
the port register loads next (the next word, or the word it holds). The FIFO
is read whenever the skid register behind the port register is empty, and a
word read in a cycle without ``res_ready`` parks there, so the FIFO's pointer
logic never waits for the pin. The port sends one word per fabric cycle while
``res_ready`` is high. The ``res_ready`` pin thus drives about 70 flop
selects through logic, in the 690 ps that its input delay leaves.

Drift reports
^^^^^^^^^^^^^

A counter starts at ``frame_done`` and the report takes its value at
``first_write``, plus the two cycles from the last input word at the pins to
``frame_done`` (parameter ``LATENCY_OFFSET``). It stops at 1023. The lag
fields are sign-extended to 8 bits. The previous report counts as not yet
sent while it waits in the unit.

Resets
^^^^^^

``reset_tree`` (``u_reset`` in the top) holds four ``reset_sync``: each pin in
each domain. In each domain the own pin's synchronizer passes two ordinary
flops to give ``rst`` (core) or the output stream's reset (fabric), and the
FIFO reset of the domain is the second flop behind either pin's synchronizer.
Both FIFO sides are therefore in reset from either pin, and the fabric side
can tell a core reset alone from its own.

Each FIFO side stops at once when its FIFO reset arrives and clears its
pointers two cycles later. The other side has stopped by then as long as
neither clock period is more than about three times the other (2,900 ps
against the core's 976.6 ps in the unit test), so it never acts on a pointer
that jumps while it still moves its own.

A core reset alone empties the FIFO and the skid register. The port register
finishes the word it offers, and an abort word follows when the stream is in
the middle of a packet (that word, or the last word sent, had no
``res_last``). The core reset must be seen in two fabric cycles running
before an abort is owed, so both pins falling within a fabric cycle of each
other send no abort word. A fabric reset that follows the core reset later
may find the abort word sent.

``res_valid`` falls within three fabric cycles of ``rst_fabric_n`` falling.
A fabric reset alone empties the FIFO, and the packet being written to it is
lost. Packets that have not started yet are sent after the release. A readout
under way ends at once with ``readout_lost`` set, and ``readout_words_lost``
gains the words not yet written plus the written words that have not left the
port as the core side sees them. The count is exact when ``res_ready`` was
low for the last four fabric cycles before the reset. Otherwise it can be up
to three lower, for words sent while the reset passes its synchronizer, or up
to four higher, for words whose release had not crossed to the core yet.
``readout_cut`` reaches ``status_counters`` one cycle after
``readout_active`` falls, so the counters give a status formed in that cycle
the cut as well. A cut before the readout's last write is followed, once the
reads still in the chain have returned, by a clear pass with
``clear_history`` = 0 that zeroes every accumulator and sum. It holds off
frame acceptance and the next readout, but a ``START`` is taken. A cut of
the tail has no clear pass.

After a core reset the clear pass with ``clear_history`` = 1 starts one cycle
after ``rst`` falls.

The packet unit needs each reset pin low for at least 6 cycles of the slower
clock (7.5 ns at the nominal clocks): both FIFO sides must be stopped while
the other clears its pointers and while the cleared pointers cross. The
interface note's 16 cycles of each clock covers this with margin.

Later stepping
^^^^^^^^^^^^^^

The first status word has its own select flop, ``u_packet.u_former.status_select``,
into the word register ``u_packet.u_former.fifo_word``. Bit [57] of that
register's D takes nothing from the status word in this design, so a flag can
be added with an AND of the flag and ``status_select`` into it.

``registration``
~~~~~~~~~~~~~~~~

Registration works on a fixed schedule that starts with ``proj_first`` in
cycle P0, which is L + 2 after ingest. Nothing in it waits or stalls, so every
cycle below is exact. A frame's registration ends before the next frame can
start, since ``proj_first`` comes at least 512 cycles apart.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - P0 to P0 + 63
     - projection at the transform inputs, rows then columns, as the pair
       (P[n], 0)
   * - P0 + 36 + t, t = 0 to 63
     - reference read at the macro pins, word 64 slot + 32 axis + k with
       axis = t / 32 and k = bitrev5(t mod 32), that is L + 38 to L + 101
   * - P0 + 38 + t
     - forward bins X[k] and X[k + 32] at the transform outputs
   * - P0 + 42 + t
     - product of those bins at the reorder input
   * - P0 + 64 + n, n = 0 to 63
     - inverse input (Pr - i Pi) of bins n mod 32 and n mod 32 + 32, rows
       then columns
   * - P0 + 102 + t
     - inverse outputs Y[k] and Y[k + 32], rows then columns
   * - P0 + 128 + n, P0 + 160 + n
     - c[n] and c[n + 32] of the rows, then of the columns, in natural order
   * - P0 + 160, P0 + 192
     - row peak and column peak complete, fit starts
   * - P0 + 200 (L + 202)
     - ``shift_valid``, with every output field

The outputs change only with ``shift_valid`` and hold until the next one.
They reset to 0, as does ``shift_valid``.
The frame fields are taken from the ports with ``proj_first`` alone.

Transform
^^^^^^^^^

``u_fft`` takes a pair in every cycle from ``start`` on, in blocks of 32
pairs that follow each other at multiples of 32 cycles, and gives each block's
outputs 38 cycles after its inputs. A block's output t is the pair (v[2t],
v[2t + 1]) of the Algorithms section after stage 6, that is bins bitrev5(t)
and bitrev5(t) + 32.

Stage s (s = 1 to 6) registers its butterfly, and its butterfly register sees
pair 0 of a block 2, 19, 28, 33, 36 and 38 cycles after the block's first pair
is at the inputs. After stages 1 to 5 the difference is rotated, and a
delay-and-swap commutator of D = 16, 8, 4, 2 and 1 samples delays the lower
path by D, swaps the paths when bit 5 - s of the butterfly register's pair
index is 1, and delays the upper path by D. The rotator's pipeline registers
count toward the lower path's D. The pair at the stage's input with index p
within its block is rotated by W^m with m = (p << (s - 1)) mod 32.

.. list-table::
   :header-rows: 1

   * - stage
     - rotation
     - cycles
   * - 1 to 3
     - twiddle table, then three Booth multipliers, re = wr (zr + zi) - zi (wr
       + wi) and im = wr (zr + zi) + zr (wi - wr), reduced to two rows per
       output
     - 2
   * - 4
     - the butterfly forms (zr, zi), (zr + zi, zi - zr), (zi, -zr) or
       (zi - zr, -zr - zi) for m = 0, 8, 16 or 24, and m = 8 and 24 scale both
       by 11585 as shifts and adds
     - 1
   * - 5
     - m = 16 subtracts in the other order, (ui - wi, wr - ur)
     - 0

Every product is exact, so the results equal F bit for bit. Values after
stage s are kept in 14 + s bits. An inverse input has a modulus of at most
4096 sqrt(2) = 5793, a forward input of at most 8160 with a zero partner, and
each stage at most doubles the modulus: the quantized twiddles exceed 1 in
modulus by less than 3 x 10^-5, and the rounding adds less than 1. Stage s
therefore stays below 11,600 x 2^(s - 1), within 14 + s bits, and stage 6
within 20.

The datapath flops of ``u_fft`` are on ``u_fft.u_clock_gate``, enabled from
P0 to P0 + 165, which covers every cycle in which a delay line must shift. The
block count runs on the free clock.

Reference port
^^^^^^^^^^^^^^

The reads of a frame take the macro in 64 consecutive cycles. A word from the
packet unit in cycle c is at the pins in c + 1 when nothing is pending and no
read is due, and otherwise waits and is written, in order, in the first free
cycles. Outside the read window the port takes one word per cycle. Words that
complete four cycles apart from P0 + 35 to P0 + 99 leave 17 words unwritten at
the end of P0 + 99, so the queue has 17 slots. Slot 0 drives the write data,
every write pops it and moves the other words down by one, and a new word goes
to the lowest free slot. Each slot has its own clock gate, enabled by a load.

A core reset must not lose a queued word, so the queue has no reset. Reads
stop while ``rst`` is high, and the queue drains into the macro then and after
the release, one word per cycle. The macro clock is not gated. A word sampled
at the pins in the cycle before ``rst_core_n`` falls reaches the queue in the
first cycle of ``rst``, which is the last cycle in which the packet unit passes
a word on. From the second cycle of ``rst`` the head is popped in every cycle,
which changes nothing for a valid queue and shifts out the valid bits of a
power-up state. The macro's ``ce`` and ``we`` are 0 once the queue is empty
and no read is due.

The read data is captured in every cycle of the registration clock window
(``u_clock_gate``, P0 + 36 to P0 + 199) and used only in the read cycles. The
reference macro is not read-modify-written, so its accesses do not follow
``phase``.

Product and reorder
^^^^^^^^^^^^^^^^^^^

Each of the two lanes multiplies a bin by w = Qr - i Qi in the rotators' form,
pr = Qr (Xr + Xi) + Xi (Qi - Qr) and pi = Qr (Xr + Xi) - Xr (Qi + Qr), modulo
2^35. The shared first product also carries the rounding term. The lane
registers its operands, the products in carry-save form, the sums and the
saturated result, four cycles in all, and gives Pr and -Pi.

The reorder is the bit reversal of the pair index in two stages. The first
exchanges bits 0 and 4 with one delay line of 15 pairs and the second bits 1
and 3 with one of 6. A pair whose two bits are (1, 0) leaves at once while the
pair leaving the line goes round once more, and every other pair passes the
line once. With its output register the reorder takes 22 cycles, so the
inverse input follows the forward input directly.

The inverse outputs pass the same lanes with the reference bin taken as 1 + 0i
and no shift, which leaves re(Y) exact. The reorder then delivers the
correlation in natural order right after the products, and no store of the
64 values is needed.

Peak and fit
^^^^^^^^^^^^

The peak search takes c[n] and c[n + 32] in each cycle. The lower half wins a
pair only when strictly larger, and it never wins a tie with the running peak,
whose index is smaller. The upper half wins a tie only against a peak from the
lower half. A new peak takes its left neighbour from the previous cycle and
its right neighbour in the next. Indices 0, 31, 32 and 63 take their wrapping
neighbours from the first or the last pair of the axis.

The fit forms N and D, then 16 |N| + D and 2D, and divides in four restoring
steps against 16 D, 8 D, 4 D and 2 D, since the quotient is at most 8. With
D = 0 the fraction is 0. The clamped shift is ready seven cycles after the
peak, in P0 + 167 for the rows and P0 + 199 for the columns. The peak lag is
the peak index read as a 6-bit two's complement number.

Eight-channel derivative
------------------------

The derivative ``lopperblade-l8`` is this block at ``LAG_CHANNELS`` = 8, with
the full planned lag range. It is built from the same RTL, with only the
top's default of ``LAG_CHANNELS`` set to 8 in a patched copy (``make
l8-source``). The sections above describe every unit for up to eight
channels, for example the 14 macros of the opening paragraph and the chain
positions of channels 6 and 7, and the base at 6 channels leaves those two
channels out. This section lists once what the channel count changes.

.. list-table::
   :header-rows: 1

   * - item
     - base, 6 channels
     - derivative, 8 channels
     - source
   * - lag channels (raw frames)
     - 1, 2, 3, 4, 6, 8
     - 1, 2, 3, 4, 6, 8, 10, 12
     - interface note, Runs and lags, and ``count_lag`` in ``readout_sequencer``
   * - SRAM macros
     - 12, eight of them ``sram_256x128``
     - 14, ten of them ``sram_256x128``
     - Units (one ``u_acc`` per ``g_lag[c]``)
   * - ``ID`` register
     - 0x4C58_0106
     - 0x4C58_0108
     - ``IDENTITY`` in ``register_file``, 0x4C58_0100 + ``LAG_CHANNELS``
   * - readout header [59:56]
     - 6
     - 8
     - ``header_word`` in ``readout_sequencer``
   * - readout packet
     - 3,592 words
     - 4,618 words
     - ``READOUT_WORDS`` in ``readout_sequencer``, 1 + (``LAG_CHANNELS`` + 1) x 513
   * - readout chain
     - indices 0 to 7, data back in r + 18
     - indices 0 to 9, data back in r + 22
     - Readout and clear chain, 2 ``LAG_CHANNELS`` + 6
   * - frames kept out by a readout
     - about 5,127 core cycles, 10 frames at the full rate
     - about 6,447 core cycles, 12 frames at the full rate
     - measured on the RTL, see below

Channels 6 and 7 are binned lags 5 and 6. Their count words carry lags 10 and
12, and their sections come after channel 5's and before the sums. In the
readout chain they take positions 7 and 8, east of binned lag 4, and the
packet unit takes the data from index 9.

The history is the same in both. It already keeps six binned pairs, which
binned lag 6 needs, and it drives the lag bus of each channel in the same
cycles, so the extra channels add no cycle to a frame's path.

Frames skipped during a readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run that ends on ``RUN_FRAMES`` ends when its last frame's
``accept_frame`` loads (Runs and readout). Every later frame whose
``accept_frame`` loads before the readout's last word has entered the FIFO
is skipped. That window is the pipeline drain, about 520 cycles, plus the
readout at the port rate, 5,931 core cycles for 4,618 words (Result FIFO).
Frames at the full rate load their flag every 512 cycles, so the 12th one
falls in the window and the 13th does not.

The window was measured on the RTL with the testbench and a scratch case from
the case generator: a run of 4 frames, then 20 frames back to back, then a
``STATUS``, whose ``frames_skipped`` gives the count. An idle gap inserted
before the fifth frame moves every later frame. Flags load only on cycles of
one phase (R + 27 with R even), so a gap moves them in steps of two cycles.
At 8 channels the count stays 12 for a move of 302 cycles and drops to 11 at
304. At 6 channels it stays 10 for a move of 6 cycles and drops to 9 at 8.
The window therefore ends about 12 x 512 + 303 = 6,447 cycles after the run's
end at 8 channels and 10 x 512 + 7 = 5,127 at 6. The base keeps its 10
frames by a few cycles only, the derivative its 12 by about 300. Both stay
below the 16 frames that a run may skip while ``res_ready`` stays high. A
slower port lengthens the window, and ``frames_skipped`` then reports more.

Status
~~~~~~

The status packet has the same fields, bit positions and widths as in the
base (interface note, Status packet), and bit [57] stays reserved. A longer
readout only changes the values it can show. ``readout_busy`` is high for
about 6,450 core cycles after a run ends instead of about 5,130,
``frames_skipped`` reaches 12 instead of 10, and ``readout_words_lost`` can
grow by up to 4,618 for one cut readout instead of 3,592. The 13-bit
``cut_words`` of ``readout_sequencer`` and the 16-bit field hold that.

Unchanged items
~~~~~~~~~~~~~~~

Everything else is the base's: the ports and their budgets, both clocks, the
two modes, the resets and their minimum length, the register map apart from
the value of ``ID``, the packet formats apart from the readout's two extra
sections, the order of packets, the result FIFO of 32 entries (its size in
Result FIFO was already derived for the chain latency of 22 cycles), the run
length limit of 16,384 frames and every algorithm. The
frame period and the latency do not depend on the channel count. The
derivative's bench gives ``FIGURE frame_cycles 512`` and ``FIGURE
latency_cycles 241`` in its ``workload`` run, the base's figures, against the
specification's limits of 512 and 400 cycles (run record Function sign-off of
the eight-channel derivative).
