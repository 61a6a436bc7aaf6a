import argparse
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lopperblade_model as model

CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"
PRODUCT_SHIFT = 16
FINE_PRODUCT_SHIFT = 8
COARSE_PRODUCT_SHIFT = 18
RESET_CYCLES = 64


# SPECKLE SCENES

class Scene:
    """Speckle on a sample of bright grains, band-limited so that it can be sampled at any drift."""

    def __init__(self, seed, mean=40.0, components=400, cutoff=1.5, grains=12, floor=0.2):
        generator = numpy.random.default_rng(seed)
        directions = generator.uniform(-1, 1, (4 * components, 2))
        directions = directions[numpy.hypot(directions[:, 0], directions[:, 1]) < 1][:components]
        self.waves = directions * cutoff
        self.amplitudes = generator.normal(size=len(self.waves)) + 1j * generator.normal(size=len(self.waves))
        self.grains = [(generator.uniform(-2, 34), generator.uniform(-2, 34), generator.uniform(2.5, 6),
                        generator.uniform(0.5, 1.5)) for _ in range(grains)]
        self.floor = floor
        self.scale = 1.0
        self.scale = mean / self.intensity(0.0, 0.0).mean()
        self.noise = numpy.random.default_rng(seed + 1000)

    def intensity(self, drift_x, drift_y):
        y, x = numpy.mgrid[0:model.WIDTH, 0:model.WIDTH].astype(float)
        x = x - drift_x
        y = y - drift_y
        phases = numpy.multiply.outer(x, self.waves[:, 0]) + numpy.multiply.outer(y, self.waves[:, 1])
        speckle = numpy.abs((numpy.exp(1j * phases) * self.amplitudes).sum(axis=-1)) ** 2
        sample = self.floor + sum(height * numpy.exp(-((x - centre_x) ** 2 + (y - centre_y) ** 2) / (2 * width ** 2))
                                  for centre_x, centre_y, width, height in self.grains)
        return speckle * sample * self.scale

    def frame(self, drift_x, drift_y, noise=True):
        """Frame whose content is the reference moved by (drift_x, drift_y) pixels."""
        expected = self.intensity(drift_x, drift_y)
        counts = self.noise.poisson(expected) if noise else numpy.round(expected)
        return numpy.clip(counts, 0, 255).astype(numpy.int64)

    def reference(self, offset_x=0.0, offset_y=0.0, product_shift=PRODUCT_SHIFT):
        return model.reference_from_frame(self.frame(offset_x, offset_y, noise=False), product_shift)


def frame_at_shift(scene, reference, target_x, target_y, beyond=False):
    """A frame whose measured shifts are exactly target_x and target_y (1/16 pixel).

    With beyond, the unclamped shift must pass the limit, so that the clamp acts.
    """
    steps = numpy.arange(-8, 9) / 32
    for _ in range(4):
        for delta_y in steps:
            for delta_x in steps:
                frame = scene.frame(target_x / 16 + delta_x + (0.3 if beyond else 0),
                                    target_y / 16 + delta_y + (0.3 if beyond else 0))
                registration = model.register_frame(frame, reference, PRODUCT_SHIFT)
                if (registration.shift_x, registration.shift_y) != (target_x, target_y):
                    continue
                if beyond and not all(abs(16 * axis.lag + axis.fraction) > model.SHIFT_LIMIT
                                      for axis in (registration.rows, registration.columns)):
                    continue
                return frame
    raise RuntimeError(f"no frame found at shift ({target_x}, {target_y})")


# STIMULUS

class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.lines = []
        self.bench_ready = None

    def words(self, words):
        self.lines += [("word", word) for word in words]

    def idle(self, cycles):
        self.lines.append(("idle", cycles))

    def write(self, address, value):
        self.words(model.write_packet(address, value))

    def read(self, address):
        self.words(model.read_packet(address))

    def status(self):
        self.words(model.command_packet(model.OPCODE_STATUS))

    def start(self):
        self.words(model.command_packet(model.OPCODE_START))

    def stop(self):
        self.words(model.command_packet(model.OPCODE_STOP))

    def load_reference(self, slot, reference):
        for packet in model.reference_packets(64 * slot, model.reference_words(reference)):
            self.words(packet)

    def frame(self, pixels, inserts=None, gaps=None):
        """One frame; inserts maps a word position to words sent before it, gaps to idle cycles."""
        for position, word in enumerate(model.frame_words(pixels)):
            if inserts and position in inserts:
                self.words(inserts[position])
            if gaps and position in gaps:
                self.idle(gaps[position])
            self.words([word])

    def wait_readout(self, number):
        self.lines.append(("wait_readout", number))

    def wait_progress(self, number, words):
        self.lines.append(("wait_progress", number, words))

    def wait_quiet(self):
        self.lines.append(("wait_quiet",))

    def marker(self, number):
        self.lines.append(("marker", number))

    def core_reset(self, cycles):
        self.lines.append(("core_reset", cycles))

    def fabric_reset(self, cycles):
        self.lines.append(("fabric_reset", cycles))

    def end(self):
        self.lines.append(("end",))


def prepare(case, slot_zero, slot_one, report_enable=0, run_frames=None):
    case.load_reference(0, slot_zero)
    case.load_reference(1, slot_one)
    case.write(model.REGISTER_REPORT_ENABLE, report_enable)
    if run_frames is not None:
        case.write(model.REGISTER_RUN_FRAMES, run_frames)
    case.idle(100)


def drifts(generator, count, limit=3.7):
    return [(round(generator.uniform(-limit, limit) * 16) / 16, round(generator.uniform(-limit, limit) * 16) / 16)
            for _ in range(count)]


# CASES

def case_workload():
    case = Case("workload", "24 accepted frames back to back at full rate, a different drift on each")
    scene = Scene(3)
    prepare(case, scene.reference(), scene.reference(0.5, -0.75), report_enable=1, run_frames=24)
    case.start()
    case.idle(100)
    case.marker(1)
    for drift_x, drift_y in drifts(numpy.random.default_rng(102), 24):
        case.frame(scene.frame(drift_x, drift_y))
    case.marker(2)
    case.wait_readout(1)
    case.status()
    case.end()
    return case


def case_readout():
    case = Case("readout", "two runs, frames skipped during the first readout, the second readout holds its own run")
    scene = Scene(8)
    prepare(case, scene.reference(), scene.reference(), report_enable=1, run_frames=3)
    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(202), 10))
    case.start()
    for _ in range(3):
        case.frame(next(frames))
    case.idle(300)

    # Four skipped frames put the second run's first frame second in pair 3, so
    # the older frame of its pair is skipped while pair 0 is a valid partner.
    for _ in range(4):
        case.frame(next(frames))
    case.wait_readout(1)
    case.read(model.REGISTER_RUN_FRAMES)
    case.idle(100)
    case.status()
    case.idle(100)
    case.start()
    for _ in range(3):
        case.frame(next(frames))
    case.wait_readout(2)
    case.status()
    case.end()
    return case


def case_refswap():
    case = Case("refswap", "slot switch and reference loads while frames are in flight, configuration during a readout")
    scene = Scene(10)
    prepare(case, scene.reference(), scene.reference(1.25, -0.75), report_enable=1, run_frames=7)

    # The replacement is scaled for a product shift of 8, so its bins stay
    # within a few hundred and a wrong low bit moves the shifts.
    replacement = model.reference_words(scene.reference(-1.5, 2.0, FINE_PRODUCT_SHIFT))
    rows_packet, columns_packet = model.reference_packets(0, replacement)
    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(302), 7, limit=2.0))
    case.start()
    case.frame(next(frames))
    case.frame(next(frames), inserts={200: model.write_packet(model.REGISTER_REF_SLOT, 1)})
    case.frame(next(frames), inserts={300: model.write_packet(model.REGISTER_PRODUCT_SHIFT, 15)})
    case.frame(next(frames), inserts={100: model.write_packet(model.REGISTER_PRODUCT_SHIFT, 16)})

    # Words of the burst complete during the read window of the frame before.
    case.words(rows_packet)
    interleaved = {position: [word] for position, word in zip(range(2, 2 * len(columns_packet) + 2, 2), columns_packet)}
    interleaved[470] = model.write_packet(model.REGISTER_PRODUCT_SHIFT, FINE_PRODUCT_SHIFT)
    interleaved[480] = model.write_packet(model.REGISTER_REF_SLOT, 0)
    case.frame(next(frames), inserts=interleaved)
    case.frame(next(frames))
    case.frame(next(frames))
    case.wait_progress(1, 500)
    case.write(model.REGISTER_RUN_FRAMES, 3)
    case.idle(50)
    case.read(model.REGISTER_RUN_FRAMES)
    case.idle(50)
    case.read(model.REGISTER_REPORT_ENABLE)
    case.wait_readout(1)
    case.wait_quiet()
    case.status()
    case.end()
    return case


def case_backpressure():
    case = Case("backpressure", "a readout with res_ready low for long stretches, frames skipped through it")
    scene = Scene(12)
    prepare(case, scene.reference(), scene.reference(), run_frames=3)
    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(402), 6))
    case.read(model.REGISTER_ID)
    case.wait_quiet()
    case.start()
    for _ in range(3):
        case.frame(next(frames))
    for progress in (600, 1600, 2600):
        case.wait_progress(1, progress)
        case.frame(next(frames))
    case.wait_readout(1)
    case.status()
    case.wait_quiet()
    case.read(model.REGISTER_RUN_FRAMES)
    case.end()
    case.bench_ready = "pattern"
    return case


def case_malformed():
    case = Case("malformed", "stray words, cut and unknown packets, truncated frames, refused commands")
    scene = Scene(13)
    reference = scene.reference()
    other = model.reference_words(scene.reference(2.0, 1.0))
    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(502), 8, limit=2.5))

    # STRAY AND UNKNOWN WORDS
    case.words([model.input_word(model.PIXEL, 0x1234), model.input_word(model.DATA, 0x5678)])
    case.words([model.header_word(9, 0x123), model.header_word(0, 0)])
    prepare(case, reference, reference, report_enable=1)

    # RUN_FRAMES LIMITS AND UNMAPPED REGISTERS
    for address, value in ((model.REGISTER_RUN_FRAMES, 0), (model.REGISTER_RUN_FRAMES, 20000),
                           (model.REGISTER_ID, 0x12345678), (0x20, 0xFFFF)):
        case.write(address, value)
        case.idle(10)
        case.read(address)
        case.idle(100)

    # CUT PACKETS
    case.words(model.write_packet(model.REGISTER_RUN_FRAMES, 1000)[:2])
    case.read(model.REGISTER_RUN_FRAMES)
    case.idle(100)
    cut_reference = model.reference_packets(64, other[:8])[0]
    case.words(cut_reference[:1 + 4 * 5 + 2])
    case.status()
    case.idle(100)

    # REFUSED COMMANDS
    case.stop()
    case.idle(100)
    case.write(model.REGISTER_RUN_FRAMES, 5)
    case.start()
    case.idle(100)
    case.start()
    case.idle(100)

    # TRUNCATED FRAMES
    case.frame(next(frames))
    case.frame(next(frames))
    case.words(model.frame_words(next(frames))[:200])
    case.words(model.frame_words(next(frames))[:1])
    case.words(model.frame_words(next(frames))[:511])
    case.frame(next(frames), inserts={500: model.write_packet(model.REGISTER_REF_SLOT, 1)})
    case.words([model.input_word(model.PIXEL, 0x0101)])

    # A frame cut after 40 words between two good frames at full rate. Its successor
    # must take the cut frame's buffer, since the other one holds a frame not yet resampled.
    case.frame(next(frames))
    case.words(model.frame_words(numpy.full((model.WIDTH, model.WIDTH), 100, dtype=numpy.int64))[:40])
    case.frame(next(frames))
    case.wait_progress(1, 300)
    case.start()
    case.wait_readout(1)
    case.start()
    case.idle(100)
    case.stop()
    case.wait_readout(2)
    case.status()

    # Request during the first packet
    case.idle(2)
    case.status()
    case.end()
    return case


def case_limits():
    case = Case("limits", "shifts at and beyond the limits, dark, flat and dim frames, short gaps between frames")
    scene = Scene(14)
    dim = Scene(14, mean=0.1)
    reference = scene.reference()
    prepare(case, reference, reference, report_enable=1)
    dark = numpy.zeros((model.WIDTH, model.WIDTH), dtype=numpy.int64)
    flat = numpy.full((model.WIDTH, model.WIDTH), 100, dtype=numpy.int64)
    shifted = {target: frame_at_shift(scene, reference, *target) for target in
               ((-64, -64), (60, 0), (-52, 8), (-52, -52), (0, 60), (64, -64), (-16, -52))}
    beyond = frame_at_shift(scene, reference, 64, 64, beyond=True)
    odd_reference_packet = model.reference_packets(127, model.reference_words(reference)[63:64])[0]
    case.start()
    case.frame(beyond)
    case.idle(1)
    case.frame(shifted[(-64, -64)])
    case.status()
    case.frame(shifted[(60, 0)])
    case.write(model.REGISTER_REPORT_ENABLE, 1)
    case.frame(shifted[(-52, 8)])
    case.idle(37)
    case.frame(shifted[(-52, -52)])
    case.read(model.REGISTER_REF_SLOT)
    case.idle(2)
    case.frame(shifted[(0, 60)])
    case.words(odd_reference_packet)
    case.frame(dark)
    case.frame(flat, gaps={1: 3, 17: 1, 255: 5, 256: 2, 511: 9})
    case.frame(shifted[(64, -64)])
    case.frame(shifted[(-16, -52)])

    # DIM FRAMES
    # A tenth of a photon per pixel at a product shift of 18 leaves correlations
    # of a few bits, so the last bit of every transform stage decides the fit.
    case.write(model.REGISTER_PRODUCT_SHIFT, COARSE_PRODUCT_SHIFT)
    case.idle(10)
    generator = numpy.random.default_rng(1402)
    for sign in (1, 1, 1, -1, 1, 1):
        drift_x, drift_y = sign * generator.uniform(1.2, 2.8, 2)
        case.frame(dim.frame(drift_x, drift_y))
    case.idle(400)
    case.stop()
    case.wait_readout(1)
    case.status()
    case.end()
    return case


# The core reset ends four cycles after rst_core_n rises, once its synchronizer
# and retiming flops release, and the STATUS comes in the first cycle after that.
CORE_RELEASE_CYCLES = 4


def case_reset_core():
    case = Case("reset_core", "a core reset during a readout with a frame and a packet open, then a fresh block")
    scene = Scene(18)
    prepare(case, scene.reference(), scene.reference(), report_enable=1, run_frames=2)
    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(702), 6))
    case.start()
    case.frame(next(frames))
    case.frame(next(frames))
    case.idle(300)
    case.frame(next(frames))
    case.wait_progress(1, 1000)
    case.words(model.frame_words(next(frames))[:100])
    case.words(model.reference_packets(0, [0])[0][:3])
    case.core_reset(RESET_CYCLES)
    case.idle(CORE_RELEASE_CYCLES)
    case.status()
    case.idle(100)
    case.read(model.REGISTER_RUN_FRAMES)
    case.idle(100)
    case.write(model.REGISTER_REPORT_ENABLE, 1)
    case.write(model.REGISTER_RUN_FRAMES, 2)
    case.start()
    case.frame(next(frames))
    case.frame(next(frames))
    case.wait_readout(2)
    case.status()
    case.end()
    return case


def case_reset_fabric():
    case = Case("reset_fabric", "a fabric reset cuts a readout; registers, counters and history are kept")
    scene = Scene(19)
    prepare(case, scene.reference(), scene.reference(), run_frames=2)
    frames = iter(scene.frame(x, y) for x, y in drifts(numpy.random.default_rng(802), 5))
    case.start()
    case.frame(next(frames))
    case.frame(next(frames))
    case.idle(300)
    case.frame(next(frames))
    case.wait_progress(1, 1000)
    case.fabric_reset(RESET_CYCLES)
    case.status()
    case.idle(100)
    case.read(model.REGISTER_RUN_FRAMES)
    case.idle(100)
    case.start()
    case.frame(next(frames))
    case.frame(next(frames))
    case.wait_readout(2)
    case.status()
    case.end()
    return case


# The B1 stepping's bench runs the limits case against its own expected words.
CASES = ((case_workload, "base"), (case_readout, "base"), (case_refswap, "base"), (case_backpressure, "base"),
         (case_malformed, "base"), (case_limits, "base"), (case_limits, "b1"), (case_reset_core, "base"),
         (case_reset_fabric, "base"))


# ROBUSTNESS

def perturbed_timings(count, seed=7):
    generator = random.Random(seed)
    nominal = model.TIMING
    low = dict(nominal, command=2, request=3, register_write=1, decision=185, report=230, drain=740,
               crossing=3, fifo_release=2)
    high = dict(nominal, command=12, request=12, register_write=3, decision=290, report=340, drain=900,
                crossing=14, fifo_release=12)
    timings = [low, high]
    for _ in range(count):
        timing = {key: generator.randint(low[key], high[key]) for key in nominal}
        timing["report"] = max(timing["report"], timing["decision"] + 10)
        timing["drain"] = max(timing["drain"], timing["report"] + 512)
        timings.append(timing)
    return timings


def ready_pattern(seed, low_range, high_range):
    """res_ready as a function of the fabric cycle: long stretches low, then high."""
    generator = random.Random(seed)
    edges = []
    time = 0
    while time < 10 ** 6:
        time += generator.randint(*high_range)
        low_end = time + generator.randint(*low_range)
        edges.append((time, low_end))
        time = low_end
    position = [0]

    def ready(fabric_cycle):
        while position[0] < len(edges) and edges[position[0]][1] <= fabric_cycle:
            position[0] += 1
        if position[0] < len(edges):
            start, end = edges[position[0]]
            return not start <= fabric_cycle < end
        return True

    return ready


def segments(expected):
    """Runs of (uncertain, [(masked word, last)])."""
    runs = []
    for word, mask, last, uncertain in expected:
        if not runs or runs[-1][0] != uncertain:
            runs.append((uncertain, []))
        runs[-1][1].append((word & mask, last))
    return runs


def same_outcome(nominal, other):
    first, second = segments(nominal), segments(other)
    if len(first) != len(second):
        return False
    for (uncertain, words), (other_uncertain, other_words) in zip(first, second):
        if uncertain != other_uncertain:
            return False
        if uncertain:
            shorter = min(len(words), len(other_words))
            if words[:shorter] != other_words[:shorter]:
                return False
        elif words != other_words:
            return False
    return True


def check_robust(case, result, lag_channels, stepping, variants):
    numeric = [line_from_stimulus(kind, value) for kind, value in result.lines]
    runs = [{"timing": timing} for timing in perturbed_timings(variants)]
    runs += [{"fabric_phase": phase} for phase in (0.3, 0.9)]
    if case.bench_ready:
        runs += [{"ready": ready_pattern(seed, (300, 3000), (50, 1500))} for seed in (1, 2)]
        runs += [{"ready": ready_pattern(3, (1, 20), (1, 20))}]
    failures = []
    for settings in runs:
        other = model.run_case(numeric, lag_channels, stepping, **settings)
        if other.problems:
            failures.append(f"{settings_text(settings)}: {other.problems[0]}")
        elif not same_outcome(result.expected, other.expected):
            failures.append(f"{settings_text(settings)}: the expected words change")
    return failures


def settings_text(settings):
    if "timing" in settings:
        return "timing " + ", ".join(f"{key} {value}" for key, value in settings["timing"].items()
                                     if value != model.TIMING[key])
    if "ready" in settings:
        return "a res_ready pattern"
    return f"fabric phase {settings['fabric_phase']}"


def line_from_stimulus(kind, value):
    names = {model.STIMULUS_WORD: "word", model.STIMULUS_IDLE: "idle", model.STIMULUS_WAIT: "wait",
             model.STIMULUS_CORE_RESET: "core_reset", model.STIMULUS_FABRIC_RESET: "fabric_reset",
             model.STIMULUS_MARKER: "marker", model.STIMULUS_END: "end"}
    return (names[kind], value) if kind != model.STIMULUS_END else ("end",)


# FILES

def write_case(case, result, folder, stepping):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as stimulus:
        for kind, value in result.lines:
            stimulus.write(f"{(kind << 28) | value:08x}\n")
    with open(folder / "expected.hex", "w") as expected, open(folder / "mask.hex", "w") as mask:
        for word, word_mask, last, uncertain in result.expected:
            expected.write(f"{(int(uncertain) << 65) | (int(last) << 64) | word:017x}\n")
            mask.write(f"{(1 << 64) | word_mask:017x}\n")
    with open(folder / "README", "w") as readme:
        revision = " Expected words of the B1 stepping." if stepping == "b1" else ""
        readme.write(f"Written by model/make_cases.py; do not edit. {case.summary[0].upper()}{case.summary[1:]}.{revision}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--lag-channels", type=int, default=6)
    parser.add_argument("--variants", type=int, default=6, help="perturbed timing tables per case")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--output", type=Path, default=CASES_FOLDER)
    arguments = parser.parse_args()

    failed = False
    built = {}
    for make, stepping in CASES:
        name = make.__name__[len("case_"):] + ("" if stepping == "base" else f"_{stepping}")
        if arguments.only and name not in arguments.only:
            continue
        if make not in built:
            built[make] = make()
        case = built[make]
        result = model.run_case(case.lines, arguments.lag_channels, stepping)
        problems = result.problems + check_robust(case, result, arguments.lag_channels, stepping, arguments.variants)
        for problem in problems:
            print(f"{name}: {problem}")
        failed |= bool(problems)
        write_case(case, result, arguments.output / name, stepping)
        print(f"{name}: {result.frames} frames, {len(result.expected)} result words, {result.cycles} cycles")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
