"""Bit-exact reference model of Lopperblade-XPC."""

import heapq
import math
from collections import deque

import numpy

# SIZES
WIDTH = 32
PIXELS = WIDTH * WIDTH
POINTS = 64
STAGES = 6
TRANSFORM_BITS = 20
PRODUCT_BITS = 13
REFERENCE_BITS = 16
TWIDDLE_BITS = 14
SHIFT_LIMIT = 64
WORDS_PER_FRAME = PIXELS // 2
RAW_LAGS = (1, 2, 3, 4)
BINNED_LAGS = (3, 4, 5, 6)
STORED_FRAMES = 4
STORED_PAIRS = 6
ACCUMULATOR_BITS = 32

TWIDDLE_REAL = tuple(round((1 << TWIDDLE_BITS) * math.cos(2 * math.pi * m / POINTS)) for m in range(POINTS // 2))
TWIDDLE_IMAG = tuple(round(-(1 << TWIDDLE_BITS) * math.sin(2 * math.pi * m / POINTS)) for m in range(POINTS // 2))


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def saturate(value, bits):
    low, high = signed_range(bits)
    return min(high, max(low, value))


def check_range(value, bits, what):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise OverflowError(f"{what} {value} is outside {bits} bits")


def channel_lags(lag_channels):
    """Lag in raw frames of every channel, binned lags as raw frames."""
    lags = list(RAW_LAGS) + [2 * k for k in BINNED_LAGS]
    return lags[:lag_channels]


# PROJECTIONS

def projections(frame):
    """Row sums R[y] and column sums C[x] of a frame indexed [y, x]."""
    frame = numpy.asarray(frame, dtype=numpy.int64)
    rows = [int(value) for value in frame.sum(axis=1)]
    columns = [int(value) for value in frame.sum(axis=0)]
    return rows, columns


# TRANSFORM

def bit_reverse(index, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def rotate(real, imag, m):
    """Multiply by the quantized twiddle W^m."""
    wr = TWIDDLE_REAL[m]
    wi = TWIDDLE_IMAG[m]
    rounding = 1 << (TWIDDLE_BITS - 1)
    return ((real * wr - imag * wi + rounding) >> TWIDDLE_BITS,
            (real * wi + imag * wr + rounding) >> TWIDDLE_BITS)


def transform_stages(real, imag):
    """Values after each of the six stages, in memory order (bin bitrev6(p) at p after the last)."""
    real = list(real)
    imag = list(imag)
    if len(real) != POINTS or len(imag) != POINTS:
        raise ValueError("the transform takes 64 points")
    for value in real + imag:
        check_range(value, TRANSFORM_BITS, "transform input")
    stages = []
    for stage in range(1, STAGES + 1):
        span = POINTS >> stage
        for block in range(0, POINTS, 2 * span):
            for j in range(span):
                upper = block + j
                lower = upper + span
                sum_real = real[upper] + real[lower]
                sum_imag = imag[upper] + imag[lower]
                difference_real = real[upper] - real[lower]
                difference_imag = imag[upper] - imag[lower]
                check_range(difference_real, TRANSFORM_BITS, f"stage {stage} difference")
                check_range(difference_imag, TRANSFORM_BITS, f"stage {stage} difference")
                if stage < STAGES:
                    difference_real, difference_imag = rotate(difference_real, difference_imag, j * 32 // span)
                real[upper], imag[upper] = sum_real, sum_imag
                real[lower], imag[lower] = difference_real, difference_imag
        for value in real + imag:
            check_range(value, TRANSFORM_BITS, f"stage {stage} output")
        stages.append((list(real), list(imag)))
    return stages


def transform(real, imag):
    """The transform F, bins in natural order."""
    memory_real, memory_imag = transform_stages(real, imag)[-1]
    bins_real = [0] * POINTS
    bins_imag = [0] * POINTS
    for p in range(POINTS):
        bins_real[bit_reverse(p)] = memory_real[p]
        bins_imag[bit_reverse(p)] = memory_imag[p]
    return bins_real, bins_imag


# CORRELATION

def spectrum_product(x_real, x_imag, q_real, q_imag, product_shift):
    """X times the conjugate of Q, rounded by product_shift and saturated to 13 bits."""
    rounding = (1 << (product_shift - 1)) if product_shift > 0 else 0
    product_real = []
    product_imag = []
    for xr, xi, qr, qi in zip(x_real, x_imag, q_real, q_imag):
        check_range(qr, REFERENCE_BITS, "reference bin")
        check_range(qi, REFERENCE_BITS, "reference bin")
        pr = xr * qr + xi * qi
        pi = xi * qr - xr * qi
        product_real.append(saturate((pr + rounding) >> product_shift, PRODUCT_BITS))
        product_imag.append(saturate((pi + rounding) >> product_shift, PRODUCT_BITS))
    return product_real, product_imag


def correlation(projection, q_real, q_imag, product_shift):
    """The correlation c[n] of one axis, 64 values of 20 bits."""
    padded = list(projection) + [0] * (POINTS - len(projection))
    x_real, x_imag = transform(padded, [0] * POINTS)
    product_real, product_imag = spectrum_product(x_real, x_imag, q_real, q_imag, product_shift)
    y_real, _ = transform(product_real, [-value for value in product_imag])
    return y_real


def peak(values):
    """Index of the largest value, the smallest index among equals."""
    best = 0
    for n in range(1, len(values)):
        if values[n] > values[best]:
            best = n
    return best


def peak_lag(index):
    return index if index < POINTS // 2 else index - POINTS


def fit(values, index):
    """Parabolic vertex offset in 1/16 pixel, halves rounded away from zero."""
    minus = values[(index - 1) % POINTS]
    centre = values[index]
    plus = values[(index + 1) % POINTS]
    numerator = plus - minus
    denominator = 2 * centre - minus - plus
    if denominator == 0:
        return 0
    magnitude = (16 * abs(numerator) + denominator) // (2 * denominator)
    return magnitude if numerator >= 0 else -magnitude


def clamp_shift(lag, fraction):
    return min(SHIFT_LIMIT, max(-SHIFT_LIMIT, 16 * lag + fraction))


class AxisResult:
    def __init__(self, values):
        self.correlation = values
        self.index = peak(values)
        self.lag = peak_lag(self.index)
        self.fraction = fit(values, self.index)
        self.shift = clamp_shift(self.lag, self.fraction)


class Registration:
    """Shifts and peak lags of one frame; axis 0 is the rows (y), axis 1 the columns (x)."""

    def __init__(self, rows, columns):
        self.rows = rows
        self.columns = columns
        self.shift_y = rows.shift
        self.shift_x = columns.shift
        self.lag_y = rows.lag
        self.lag_x = columns.lag


def register_frame(frame, reference, product_shift):
    """reference is ((row bins real, imag), (column bins real, imag)) of the frame's slot."""
    rows, columns = projections(frame)
    (row_real, row_imag), (column_real, column_imag) = reference
    return Registration(AxisResult(correlation(rows, row_real, row_imag, product_shift)),
                        AxisResult(correlation(columns, column_real, column_imag, product_shift)))


# RESAMPLING

def resample(frame, shift_x, shift_y):
    """Bilinear J(x, y) = I(x + Sx/16, y + Sy/16), zero outside the frame."""
    frame = numpy.asarray(frame, dtype=numpy.int64)
    margin = SHIFT_LIMIT // 16 + 2
    padded = numpy.zeros((WIDTH + 2 * margin, WIDTH + 2 * margin), dtype=numpy.int64)
    padded[margin:margin + WIDTH, margin:margin + WIDTH] = frame
    whole_x, fraction_x = shift_x >> 4, shift_x & 15
    whole_y, fraction_y = shift_y >> 4, shift_y & 15

    def window(dx, dy):
        top = margin + whole_y + dy
        left = margin + whole_x + dx
        return padded[top:top + WIDTH, left:left + WIDTH]

    total = ((16 - fraction_x) * (16 - fraction_y) * window(0, 0)
             + fraction_x * (16 - fraction_y) * window(1, 0)
             + (16 - fraction_x) * fraction_y * window(0, 1)
             + fraction_x * fraction_y * window(1, 1)
             + 128)
    return total >> 8


# HISTORY AND ACCUMULATION

class StoredFrame:
    def __init__(self, pixels, accept, valid):
        self.pixels = pixels
        self.accept = accept
        self.valid = valid


class History:
    """Four resampled frames, six binned pairs, the lag accumulators and the sums, per pixel p = 32 y + x."""

    def __init__(self, lag_channels=8):
        if not 6 <= lag_channels <= 8:
            raise ValueError("LAG_CHANNELS is 6 to 8")
        self.lag_channels = lag_channels
        self.lags = channel_lags(lag_channels)
        self.reset()

    def reset(self):
        self.frames = deque(maxlen=STORED_FRAMES)
        self.pairs = deque(maxlen=STORED_PAIRS)
        self.pair_first = None
        self.clear_accumulators()

    def clear_accumulators(self):
        self.accumulators = numpy.zeros((self.lag_channels, PIXELS), dtype=numpy.int64)
        self.sums = numpy.zeros(PIXELS, dtype=numpy.int64)
        self.product_counts = [0] * self.lag_channels
        self.sum_count = 0

    def invalidate(self):
        for stored in list(self.frames) + list(self.pairs):
            stored.valid = False
        self.pair_first = None

    def add(self, resampled, accept, valid=True, gap=False):
        """Enter one resampled frame (32 x 32, [y, x]) with its flags."""
        pixels = numpy.asarray(resampled, dtype=numpy.int64).reshape(PIXELS)
        if gap:
            self.invalidate()

        # RAW LAGS
        for channel, lag in enumerate(RAW_LAGS[:self.lag_channels]):
            if accept and lag <= len(self.frames):
                partner = self.frames[-lag]
                if partner.valid:
                    self.accumulate(channel, pixels * partner.pixels)

        # SUMS
        if accept:
            self.sums += pixels
            self.sum_count += 1

        # BINNED LAGS
        if self.pair_first is None:
            self.pair_first = StoredFrame(pixels, accept, valid)
        else:
            binned = self.pair_first.pixels + pixels
            pair_accept = self.pair_first.accept and accept
            pair_valid = self.pair_first.valid and valid
            for offset, lag in enumerate(BINNED_LAGS):
                channel = len(RAW_LAGS) + offset
                if channel >= self.lag_channels:
                    break
                if pair_accept and lag <= len(self.pairs):
                    partner = self.pairs[-lag]
                    if partner.valid:
                        self.accumulate(channel, binned * partner.pixels)
            self.pairs.append(StoredFrame(binned, pair_accept, pair_valid))
            self.pair_first = None

        self.frames.append(StoredFrame(pixels, accept, valid))

    def accumulate(self, channel, products):
        self.accumulators[channel] += products
        self.product_counts[channel] += 1
        if int(self.accumulators[channel].max()) >= 1 << ACCUMULATOR_BITS:
            raise OverflowError(f"channel {channel} accumulator overflows 32 bits")


# REFERENCE SPECTRA

def reference_filter(projection):
    """Negative second difference of a reference projection, zero-padded to 64 points.

    A plain reference lets the frame's mean leak in through partial sums of
    the reference, which the zero padding exposes at large lags and which
    then outgrow the true peak. The partial sums of a second difference stay
    bounded, and its correlation still peaks at the displacement.
    """
    values = numpy.asarray(projection, dtype=float)
    filtered = numpy.zeros(POINTS)
    filtered[1:len(values) - 1] = 2 * values[1:-1] - values[:-2] - values[2:]
    return filtered


def reference_bins(projection, scale):
    """Reference spectrum of one axis as 16-bit bins."""
    spectrum = numpy.fft.fft(reference_filter(projection)) * scale
    low, high = signed_range(REFERENCE_BITS)
    real = [int(value) for value in numpy.clip(numpy.round(spectrum.real), low, high)]
    imag = [int(value) for value in numpy.clip(numpy.round(spectrum.imag), low, high)]
    return real, imag


def reference_scale(projection, product_shift, target=2048):
    """Scale that puts the largest bin of the reference's own product near target (13-bit range 4095)."""
    padded = list(projection) + [0] * (POINTS - len(projection))
    x_real, x_imag = transform(padded, [0] * POINTS)
    own = numpy.hypot(x_real, x_imag)
    spectrum = numpy.abs(numpy.fft.fft(reference_filter(projection)))
    largest_product = float(numpy.max(own * spectrum))
    largest_bin = float(numpy.max(spectrum))
    if largest_product == 0:
        return 1.0
    scale = target * (1 << product_shift) / largest_product
    return min(scale, (1 << (REFERENCE_BITS - 1)) * 0.9 / largest_bin)


def reference_from_frame(frame, product_shift):
    """Row and column reference bins of a reference frame."""
    rows, columns = projections(frame)
    return (reference_bins(rows, reference_scale(rows, product_shift)),
            reference_bins(columns, reference_scale(columns, product_shift)))


def reference_words(reference):
    """The 64 memory words of one slot: word 32 axis + k holds bin k in [31:0] and bin k + 32 in [63:32]."""
    words = []
    for real, imag in reference:
        for k in range(POINTS // 2):
            low = ((imag[k] & 0xFFFF) << 16) | (real[k] & 0xFFFF)
            high = ((imag[k + 32] & 0xFFFF) << 16) | (real[k + 32] & 0xFFFF)
            words.append((high << 32) | low)
    return words


def reference_from_words(words):
    """Inverse of reference_words for one slot of 64 words."""
    def signed16(value):
        return value - (1 << 16) if value & 0x8000 else value

    reference = []
    for axis in range(2):
        real = [0] * POINTS
        imag = [0] * POINTS
        for k in range(POINTS // 2):
            word = words[32 * axis + k]
            for bin_index, half in ((k, word & 0xFFFFFFFF), (k + 32, word >> 32)):
                real[bin_index] = signed16(half & 0xFFFF)
                imag[bin_index] = signed16(half >> 16)
        reference.append((real, imag))
    return tuple(reference)


# INPUT WORDS

PIXEL, FIRST, HEADER, DATA = range(4)

OPCODE_WRITE = 1
OPCODE_READ = 2
OPCODE_REF = 3
OPCODE_STATUS = 4
OPCODE_START = 5
OPCODE_STOP = 6
DATA_WORDS = {OPCODE_WRITE: 2, OPCODE_READ: 0, OPCODE_STATUS: 0, OPCODE_START: 0, OPCODE_STOP: 0}

REGISTER_ID = 0x00
REGISTER_RUN_FRAMES = 0x01
REGISTER_REF_SLOT = 0x02
REGISTER_PRODUCT_SHIFT = 0x03
REGISTER_REPORT_ENABLE = 0x04
RUN_FRAMES_LIMIT = 16384
REFERENCE_WORDS = 128
REFERENCE_BURST = 32


def input_word(kind, payload):
    return (kind << 16) | (payload & 0xFFFF)


def frame_words(frame):
    """The 512 input words of a frame indexed [y, x]."""
    frame = numpy.asarray(frame, dtype=numpy.int64)
    if frame.min() < 0 or frame.max() > 255:
        raise ValueError("pixels are 8 bits")
    words = []
    for w in range(WORDS_PER_FRAME):
        y, x = w // 16, 2 * (w % 16)
        kind = FIRST if w == 0 else PIXEL
        words.append(input_word(kind, int(frame[y, x]) | (int(frame[y, x + 1]) << 8)))
    return words


def header_word(opcode, argument=0):
    return input_word(HEADER, (opcode << 12) | (argument & 0xFFF))


def write_packet(address, value):
    return [header_word(OPCODE_WRITE, address),
            input_word(DATA, value & 0xFFFF),
            input_word(DATA, (value >> 16) & 0xFFFF)]


def read_packet(address):
    return [header_word(OPCODE_READ, address)]


def command_packet(opcode):
    return [header_word(opcode)]


def reference_packets(address, words):
    """REF packets of at most 32 words each, writing words from address on."""
    packets = []
    for start in range(0, len(words), REFERENCE_BURST):
        burst = words[start:start + REFERENCE_BURST]
        argument = ((len(burst) - 1) << 7) | ((address + start) % REFERENCE_WORDS)
        packet = [header_word(OPCODE_REF, argument)]
        for word in burst:
            packet += [input_word(DATA, (word >> (16 * part)) & 0xFFFF) for part in range(4)]
        packets.append(packet)
    return packets


# RESULT WORDS

TYPE_REPLY = 1
TYPE_STATUS = 2
TYPE_REPORT = 3
TYPE_READOUT = 4
TYPE_COUNT = 5
TYPE_ABORT = 7
SUMS_SELECT = 15
LATENCY_FIELD = ((1 << 10) - 1) << 32
WORDS_LOST_FIELD = 0xFFFF
ALL_BITS = (1 << 64) - 1
ABORT_WORD = TYPE_ABORT << 60


def to_bits(value, bits):
    return value & ((1 << bits) - 1)


def report_word(accept, valid, index, latency, registration):
    return ((TYPE_REPORT << 60) | (int(accept) << 59) | (int(valid) << 58)
            | (to_bits(index, 16) << 42) | (to_bits(latency, 10) << 32)
            | (to_bits(registration.shift_y, 8) << 24) | (to_bits(registration.shift_x, 8) << 16)
            | (to_bits(registration.lag_y, 8) << 8) | to_bits(registration.lag_x, 8))


def reply_word(address, value):
    return (TYPE_REPLY << 60) | (to_bits(address, 8) << 48) | to_bits(value, 32)


def readout_words(lag_channels, run_number, skipped, accepted, history):
    """Header, then per channel and for the sums a count word and 512 data words."""
    words = [(TYPE_READOUT << 60) | (lag_channels << 56) | (to_bits(run_number, 16) << 40)
             | (to_bits(skipped, 16) << 16) | to_bits(accepted, 16)]
    sections = [(channel, lag, history.product_counts[channel], history.accumulators[channel])
                for channel, lag in enumerate(history.lags)]
    sections.append((SUMS_SELECT, 0, history.sum_count, history.sums))
    for select, lag, count, values in sections:
        words.append((TYPE_COUNT << 60) | (select << 56) | (lag << 48) | to_bits(count, 32))
        for a in range(0, PIXELS, 2):
            words.append((int(values[a + 1]) << 32) | int(values[a]))
    return words


# TIMING

# Core cycles from the cycle in which the word concerned is at the pins. The
# cases are built so that their expected words hold when any of these move by
# tens of cycles; make_cases.py checks that by running perturbed tables.
TIMING = {
    "register_write": 1,        # after a WRITE's last data word
    "command": 4,               # START and STOP act
    "request": 4,               # READ reply and STATUS packet formed
    "reference_write": 2,       # reference word written after its fourth data word
    "reference_read": 38,       # first of the 64 reference reads, after the last input word
    "decision": 230,            # shift known and accept_frame loaded
    "report": 241,              # first accumulator write slot, drift report formed
    "drain": 800,               # the frame's last word has left the lag pipelines
    "crossing": 6,              # result FIFO write to the word offered at the fabric port
    "fifo_release": 4,          # FIFO usable again after a fabric reset is released
    "clear_pass": 256,          # after a core reset, or after a fabric reset cut a readout
}
COUNTER_BITS = {"refused": 8, "received": 32}
REFERENCE_READS = 64
FIFO_DEPTH = 16
CORE_PERIOD_PS = 976.5625
FABRIC_PERIOD_PS = 1250.0
FABRIC_RATIO = FABRIC_PERIOD_PS / CORE_PERIOD_PS


# RULES

# Where the interface note leaves a choice, this model takes these rules:
# - The readout starts when its run ends. runs_completed counts it then, its
#   header takes frames_skipped, and frames_skipped is cleared. It then waits
#   for the lag pipelines to drain and for packets of higher priority.
# - A drift report formed while that readout waits is dropped like any other,
#   so the last frame of a run that ends on RUN_FRAMES has no report.
# - A status packet is formed when its request takes effect, like a reply.
# - Packets waiting in the result unit survive a fabric reset. Only the FIFO
#   and the packet being sent are lost.
# - The core reset ends four cycles after rst_core_n rises. Input words in
#   those cycles are not taken, and the cases send none there.
# - The valid flag of every complete frame is 1. A gap invalidates only the
#   frames and pairs already stored.

def frame_flags(stepping, accept_request, registration):
    """accept_frame and the valid flag of a complete frame.

    In the B1 stepping a frame whose peak lag reaches 4 in magnitude on
    either axis is neither accepted nor valid, so it takes part in no
    product; the skip count is not affected.
    """
    if stepping == "b1" and max(abs(registration.lag_x), abs(registration.lag_y)) >= 4:
        return False, False, True
    return accept_request, True, False


def limit_run_frames(value):
    return min(RUN_FRAMES_LIMIT, max(1, value))


# STREAM MODEL

class Frame:
    def __init__(self, first_cycle, slot, product_shift):
        self.first_cycle = first_cycle
        self.slot = slot
        self.product_shift = product_shift
        self.pixels = numpy.zeros((WIDTH, WIDTH), dtype=numpy.int64)
        self.words = 0
        self.last_cycle = None
        self.index = None
        self.gap = False
        self.reference = None


class Packet:
    def __init__(self, kind, words, masks, readout=False):
        self.kind = kind
        self.words = words
        self.masks = masks
        self.readout = readout
        self.sent = 0


class Block:
    """Cycle model of the block's ports: input words in, result words out, in order."""

    def __init__(self, lag_channels=8, stepping="base", timing=None, ready=None, fabric_phase=0.0):
        self.lag_channels = lag_channels
        self.stepping = stepping
        self.timing = dict(TIMING)
        self.timing.update(timing or {})
        self.ready = ready or (lambda fabric_cycle: True)
        self.cycle = 0
        self.fabric_time = fabric_phase
        self.fabric_cycle = 0
        self.fabric_reset_until = -1
        self.fifo = deque()
        self.delivered = []
        self.readouts = []
        self.problems = []
        self.reference = [None] * REFERENCE_WORDS
        self.reference_queue = deque()
        self.history = History(lag_channels)
        self.reset_core()

    def reset_core(self):
        self.registers = {REGISTER_RUN_FRAMES: 1024, REGISTER_REF_SLOT: 0,
                          REGISTER_PRODUCT_SHIFT: 16, REGISTER_REPORT_ENABLE: 0}
        self.counters = dict.fromkeys(
            ("refused", "truncated", "received", "dropped", "malformed", "reports_dropped",
             "words_lost", "skipped", "run_accepted", "runs_completed"), 0)
        self.readout_lost = False
        self.sticky_reject = False
        self.state = "idle"
        self.readout_header = None
        self.pipe_until = -1
        self.clear_until = self.cycle + self.timing["clear_pass"]
        self.events = []
        self.event_order = 0
        self.open_frame = None
        self.gap_pending = False
        self.in_flight = []
        self.open_packet = None
        self.pending = {"status": None, "reply": None, "report": None}
        self.current = None
        self.history.reset()
        self.reference_queue.clear()

    def count(self, name):
        self.counters[name] = to_bits(self.counters[name] + 1, COUNTER_BITS.get(name, 16))

    # EVENTS

    def schedule(self, delay, action, *arguments):
        heapq.heappush(self.events, (self.cycle + delay, self.event_order, action, arguments))
        self.event_order += 1

    def fire_events(self):
        while self.events and self.events[0][0] <= self.cycle:
            _, _, action, arguments = heapq.heappop(self.events)
            action(*arguments)

    def note(self, text):
        self.problems.append(f"cycle {self.cycle}: {text}")

    # INGEST

    def take_word(self, word):
        kind, payload = word >> 16, word & 0xFFFF
        if kind in (PIXEL, FIRST):
            self.take_pixels(kind, payload)
        elif kind == HEADER:
            self.take_header(payload)
        else:
            self.take_data(payload)

    def take_pixels(self, kind, payload):
        if kind == FIRST:
            if self.open_frame is not None:
                self.count("truncated")
                self.gap_pending = True
                self.in_flight.remove(self.open_frame)
            self.open_frame = Frame(self.cycle, self.registers[REGISTER_REF_SLOT],
                                    self.registers[REGISTER_PRODUCT_SHIFT])
            self.in_flight.append(self.open_frame)
        elif self.open_frame is None:
            self.count("dropped")
            return
        frame = self.open_frame
        y, x = frame.words // 16, 2 * (frame.words % 16)
        frame.pixels[y, x] = payload & 0xFF
        frame.pixels[y, x + 1] = payload >> 8
        frame.words += 1
        if frame.words == WORDS_PER_FRAME:
            self.complete_frame(frame)

    def complete_frame(self, frame):
        self.open_frame = None
        frame.last_cycle = self.cycle
        frame.index = self.counters["received"] & 0xFFFF
        self.count("received")
        frame.gap = self.gap_pending
        self.gap_pending = False
        self.schedule(self.timing["reference_read"], self.read_reference, frame)
        self.schedule(self.timing["decision"], self.decide, frame)
        self.schedule(self.timing["report"], self.report, frame)

    # CONFIGURATION PACKETS

    def take_header(self, payload):
        if self.open_packet is not None:
            self.count("malformed")
            self.open_packet = None
        opcode, argument = payload >> 12, payload & 0xFFF
        if opcode == OPCODE_REF:
            needed = 4 * ((argument >> 7) + 1)
        elif opcode in DATA_WORDS:
            needed = DATA_WORDS[opcode]
        else:
            self.count("malformed")
            return
        self.open_packet = {"opcode": opcode, "argument": argument, "needed": needed, "data": []}
        if needed == 0:
            self.finish_packet()

    def take_data(self, payload):
        packet = self.open_packet
        if packet is None:
            self.count("dropped")
            return
        packet["data"].append(payload)
        if packet["opcode"] == OPCODE_REF and len(packet["data"]) % 4 == 0:
            parts = packet["data"][-4:]
            word = parts[0] | (parts[1] << 16) | (parts[2] << 32) | (parts[3] << 48)
            address = ((packet["argument"] & 0x7F) + len(packet["data"]) // 4 - 1) % REFERENCE_WORDS
            self.schedule(self.timing["reference_write"], self.write_reference, address, word)
        if len(packet["data"]) == packet["needed"]:
            self.finish_packet()

    def finish_packet(self):
        packet = self.open_packet
        self.open_packet = None
        opcode, argument = packet["opcode"], packet["argument"]
        if opcode == OPCODE_WRITE:
            value = packet["data"][0] | (packet["data"][1] << 16)
            self.schedule(self.timing["register_write"], self.write_register, argument & 0xFF, value)
        elif opcode == OPCODE_READ:
            self.schedule(self.timing["request"], self.reply, argument & 0xFF)
        elif opcode == OPCODE_STATUS:
            self.schedule(self.timing["request"], self.form_status)
        elif opcode == OPCODE_START:
            self.schedule(self.timing["command"], self.start)
        elif opcode == OPCODE_STOP:
            self.schedule(self.timing["command"], self.stop)

    # REGISTERS

    def register_value(self, address):
        if address == REGISTER_ID:
            return 0x4C580100 + self.lag_channels
        return self.registers.get(address, 0)

    def write_register(self, address, value):
        if address == REGISTER_RUN_FRAMES:
            self.registers[address] = limit_run_frames(value)
            if self.state == "run" and self.counters["run_accepted"] >= self.registers[address]:
                self.end_run()
        elif address == REGISTER_REF_SLOT:
            self.registers[address] = value & 1
        elif address == REGISTER_PRODUCT_SHIFT:
            self.registers[address] = value & 0x1F
        elif address == REGISTER_REPORT_ENABLE:
            self.registers[address] = value & 1

    def reply(self, address):
        if self.pending["reply"] is not None:
            self.count_refused()
            return
        self.pending["reply"] = Packet("reply", [reply_word(address, self.register_value(address))], [ALL_BITS])

    def count_refused(self):
        self.count("refused")

    # REFERENCE MEMORY

    def reading_end(self, frame):
        return frame.last_cycle + self.timing["reference_read"] + REFERENCE_READS

    def read_window_busy(self):
        return any(frame.last_cycle is not None
                   and frame.last_cycle + self.timing["reference_read"] <= self.cycle < self.reading_end(frame)
                   for frame in self.in_flight)

    def write_reference(self, address, word):
        slot = address // 64
        for frame in self.in_flight:
            reading = frame.last_cycle is None or self.cycle < self.reading_end(frame)
            if frame.slot == slot and reading:
                self.note(f"reference word {address} written while frame {frame.index} still reads slot {slot}")
        self.reference_queue.append((address, word))
        if len(self.reference_queue) > FIFO_DEPTH:
            self.note("reference write queue overflows")

    def drain_reference_queue(self):
        if self.reference_queue and not self.read_window_busy():
            address, word = self.reference_queue.popleft()
            self.reference[address] = word

    def read_reference(self, frame):
        words = self.reference[64 * frame.slot:64 * frame.slot + 64]
        if any(word is None for word in words):
            self.note(f"frame {frame.index} reads slot {frame.slot} before it was loaded")
            words = [0 if word is None else word for word in words]
        frame.reference = reference_from_words(words)

    # RUNS

    def start(self):
        if self.state != "idle":
            self.count_refused()
            return
        self.state = "run"
        self.counters["run_accepted"] = 0

    def stop(self):
        if self.state != "run":
            self.count_refused()
            return
        self.end_run()

    def end_run(self):
        # The readout starts when the run ends: its bookkeeping is done here,
        # and it then waits for the lag pipelines and for earlier packets.
        self.state = "pending"
        self.readout_header = (self.counters["runs_completed"], self.counters["skipped"],
                               self.counters["run_accepted"])
        self.count("runs_completed")
        self.counters["skipped"] = 0

    def decide(self, frame):
        registration = register_frame(frame.pixels, frame.reference, frame.product_shift)
        resampled = resample(frame.pixels, registration.shift_x, registration.shift_y)
        request = self.state == "run" and self.counters["run_accepted"] < self.registers[REGISTER_RUN_FRAMES]
        accept, valid, rejected = frame_flags(self.stepping, request, registration)
        self.sticky_reject |= rejected
        if self.state in ("pending", "readout"):
            self.count("skipped")
            if self.state == "pending":
                self.note(f"frame {frame.index} is decided while a readout waits for the pipelines")
        if accept and self.cycle < self.clear_until:
            self.note(f"frame {frame.index} is accepted during a clear pass")
        self.history.add(resampled, accept, valid, frame.gap)
        frame.registration = registration
        frame.accept = accept
        frame.valid = valid
        if accept:
            self.count("run_accepted")
            self.pipe_until = max(self.pipe_until, frame.last_cycle + self.timing["drain"])
            if self.counters["run_accepted"] >= self.registers[REGISTER_RUN_FRAMES]:
                self.end_run()

    def report(self, frame):
        self.in_flight.remove(frame)
        if not self.registers[REGISTER_REPORT_ENABLE]:
            return
        if self.state in ("pending", "readout") or self.pending["report"] is not None:
            self.count("reports_dropped")
            return
        word = report_word(frame.accept, frame.valid, frame.index, self.timing["report"], frame.registration)
        self.pending["report"] = Packet("report", [word], [ALL_BITS & ~LATENCY_FIELD])

    # STATUS

    def form_status(self):
        if self.pending["status"] is not None:
            return
        counters = self.counters
        words = [
            (TYPE_STATUS << 60) | (int(self.state == "run") << 59)
            | (int(self.state in ("pending", "readout")) << 58) | (int(self.sticky_reject) << 57)
            | (int(self.readout_lost) << 56) | (counters["refused"] << 48)
            | (counters["truncated"] << 32) | counters["received"],
            (counters["dropped"] << 48) | (counters["malformed"] << 32)
            | (counters["reports_dropped"] << 16) | to_bits(counters["words_lost"], 16),
            (counters["skipped"] << 32) | (counters["run_accepted"] << 16) | counters["runs_completed"],
        ]
        masks = [ALL_BITS, ALL_BITS & ~WORDS_LOST_FIELD if self.readout_lost else ALL_BITS, ALL_BITS]
        self.pending["status"] = Packet("status", words, masks)
        self.readout_lost = False
        counters["words_lost"] = 0

    # RESULT UNIT

    def start_packet(self):
        for kind in ("status", "reply", "report"):
            if self.pending[kind] is not None:
                self.current = self.pending[kind]
                self.pending[kind] = None
                return
        if self.state == "pending" and self.cycle >= self.pipe_until:
            self.state = "readout"
            run_number, skipped, accepted = self.readout_header
            words = readout_words(self.lag_channels, run_number, skipped, accepted, self.history)
            self.history.clear_accumulators()
            self.current = Packet("readout", words, [ALL_BITS] * len(words), readout=True)
            self.readouts.append({"packet": self.current, "first": None, "end": None})

    def push_word(self):
        if self.cycle < self.fabric_reset_until:
            return
        if self.current is None:
            self.start_packet()
        if self.current is None or len(self.fifo) >= FIFO_DEPTH:
            return
        packet = self.current
        position = packet.sent
        last = position == len(packet.words) - 1
        self.fifo.append({"word": packet.words[position], "mask": packet.masks[position], "last": last,
                          "cycle": self.cycle, "packet": packet, "position": position})
        packet.sent += 1
        if last:
            self.current = None
            if packet.readout:
                self.state = "idle"

    def fabric_edges(self):
        while self.fabric_time < self.cycle + 1:
            if self.fabric_time >= self.fabric_reset_until and self.fifo:
                head = self.fifo[0]
                if head["cycle"] + self.timing["crossing"] <= self.fabric_time and self.ready(self.fabric_cycle):
                    self.deliver(self.fifo.popleft())
            self.fabric_time += FABRIC_RATIO
            self.fabric_cycle += 1

    def deliver(self, entry):
        entry["delivered"] = self.fabric_time
        self.delivered.append(entry)
        packet = entry["packet"]
        for readout in self.readouts:
            if readout["packet"] is packet:
                if entry["position"] == 0:
                    readout["first"] = len(self.delivered) - 1
                if entry["last"]:
                    readout["end"] = len(self.delivered)

    # CYCLE

    def step(self, word=None):
        self.fire_events()
        self.drain_reference_queue()
        if word is not None:
            self.take_word(word)
        self.push_word()
        self.fabric_edges()
        self.cycle += 1

    def quiet(self):
        return (not self.events and self.current is None and not self.fifo and self.state in ("idle", "run")
                and all(packet is None for packet in self.pending.values()))

    # RESETS

    def unsent_words(self, pending=True):
        """Words formed but not yet delivered, in the order they would leave."""
        entries = [{"word": entry["word"], "mask": entry["mask"], "last": entry["last"]} for entry in self.fifo]
        packets = [self.current] if self.current is not None else []
        if pending:
            packets += [self.pending[kind] for kind in ("status", "reply", "report") if self.pending[kind] is not None]
        for packet in packets:
            start = packet.sent if packet is self.current else 0
            for position in range(start, len(packet.words)):
                entries.append({"word": packet.words[position], "mask": packet.masks[position],
                                 "last": position == len(packet.words) - 1})
        return entries

    def core_reset(self, cycles):
        unsent = self.unsent_words()
        if self.delivered and not self.delivered[-1]["last"]:
            self.delivered.append({"word": ABORT_WORD, "mask": ALL_BITS, "last": True, "abort": True})
        self.fifo.clear()
        for _ in range(cycles):
            self.fabric_edges()
            self.cycle += 1
        self.reset_core()
        return unsent

    def fabric_reset(self, fabric_cycles):
        unsent = self.unsent_words(pending=False)
        if any(packet is not None for packet in self.pending.values()):
            self.note("a packet is pending at the fabric reset")
        self.fifo.clear()
        if self.current is not None:
            packet = self.current
            self.current = None
            if packet.readout:
                self.counters["words_lost"] += len(packet.words) - sum(
                    1 for entry in self.delivered if entry.get("packet") is packet)
                self.readout_lost = True
                self.state = "idle"
                self.history.clear_accumulators()
        duration = math.ceil(fabric_cycles * FABRIC_RATIO)
        self.fabric_reset_until = self.cycle + duration + self.timing["fifo_release"]
        if self.readout_lost:
            self.clear_until = self.fabric_reset_until + self.timing["clear_pass"]
        for _ in range(duration):
            self.step()
        return unsent


# CASE RUNNER

STIMULUS_WORD = 0
STIMULUS_IDLE = 1
STIMULUS_WAIT = 2
STIMULUS_CORE_RESET = 3
STIMULUS_FABRIC_RESET = 4
STIMULUS_MARKER = 5
STIMULUS_END = 15
END_CYCLES = 200000


class Result:
    def __init__(self):
        self.lines = []
        self.expected = []
        self.markers = {}
        self.problems = []
        self.cycles = 0
        self.frames = 0


def run_case(lines, lag_channels=8, stepping="base", timing=None, ready=None, fabric_phase=0.0):
    """Run stimulus lines and return the numeric stimulus and the expected words.

    Lines are tuples. Besides the numeric kinds of the stimulus file
    (("word", w), ("idle", n), ("wait", n), ("core_reset", n),
    ("fabric_reset", n), ("marker", k), ("end",)) three waits are resolved
    here into a word count: ("wait_readout", k) until readout packet k of
    the case has been received, ("wait_progress", k, i) until i words of
    readout packet k have been received, and ("wait_quiet",) until every
    frame and packet has been sent.
    """
    block = Block(lag_channels, stepping, timing, ready, fabric_phase)
    result = Result()
    base = 0
    certain = 0
    kept = 0

    def counted():
        return len(block.delivered) - base

    def wait_until(condition):
        start = block.cycle
        while not condition():
            block.step()
            if block.cycle - start > END_CYCLES:
                raise RuntimeError(f"wait at cycle {start} never ends")

    def keep(upto, uncertain=False):
        for entry in block.delivered[kept:upto]:
            if not entry.get("abort"):
                result.expected.append((entry["word"], entry["mask"], entry["last"], uncertain))
        return upto

    for line in lines:
        kind = line[0]
        if kind == "word":
            block.step(line[1])
            result.lines.append((STIMULUS_WORD, line[1]))
            if line[1] >> 16 == FIRST:
                result.frames += 1
        elif kind == "idle":
            for _ in range(line[1]):
                block.step()
            result.lines.append((STIMULUS_IDLE, line[1]))
        elif kind in ("wait", "wait_readout", "wait_progress", "wait_quiet"):
            if kind == "wait":
                target = line[1]
            elif kind == "wait_readout":
                wait_until(lambda: len(block.readouts) >= line[1] and block.readouts[line[1] - 1]["end"] is not None)
                target = block.readouts[line[1] - 1]["end"] - base
            elif kind == "wait_progress":
                wait_until(lambda: len(block.readouts) >= line[1] and block.readouts[line[1] - 1]["first"] is not None)
                target = block.readouts[line[1] - 1]["first"] - base + line[2]
            else:
                wait_until(block.quiet)
                target = counted()
            wait_until(lambda: counted() >= target)
            certain = base + target
            result.lines.append((STIMULUS_WAIT, target))
        elif kind in ("core_reset", "fabric_reset"):
            kept = keep(certain)
            kept = keep(len(block.delivered), uncertain=True)
            if kind == "core_reset":
                unsent = block.core_reset(line[1])
                result.lines.append((STIMULUS_CORE_RESET, line[1]))
            else:
                unsent = block.fabric_reset(line[1])
                result.lines.append((STIMULUS_FABRIC_RESET, line[1]))
            for entry in unsent:
                result.expected.append((entry["word"], entry["mask"], entry["last"], True))
            kept = base = certain = len(block.delivered)
        elif kind == "marker":
            result.markers[line[1]] = block.cycle
            result.lines.append((STIMULUS_MARKER, line[1]))
        elif kind == "end":
            wait_until(block.quiet)
            for _ in range(1000):
                block.step()
            result.lines.append((STIMULUS_END, 0))
        else:
            raise ValueError(f"unknown stimulus line {line}")
    keep(len(block.delivered))
    result.problems = block.problems
    result.cycles = block.cycle
    result.block = block
    return result
