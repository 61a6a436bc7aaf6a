import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import lopperblade_model as model


def random_projection(generator, mean=1280, spread=400):
    return [int(value) for value in numpy.clip(generator.normal(mean, spread, model.WIDTH), 0, 8160)]


def test_transform_matches_fft():
    generator = numpy.random.default_rng(11)
    for _ in range(20):
        real = [int(value) for value in generator.integers(-4096, 4096, model.POINTS)]
        imag = [int(value) for value in generator.integers(-4096, 4096, model.POINTS)]
        bins_real, bins_imag = model.transform(real, imag)
        exact = numpy.fft.fft(numpy.array(real) + 1j * numpy.array(imag))
        error = numpy.abs(numpy.array(bins_real) + 1j * numpy.array(bins_imag) - exact)
        assert error.max() < 8, error.max()


def test_transform_range_is_asserted():
    try:
        model.transform([1 << 19] + [0] * 63, [0] * 64)
    except OverflowError:
        return
    raise AssertionError("a 21-bit input passed")


def test_correlation_peak_at_displacement():
    generator = numpy.random.default_rng(12)
    for displacement in (-4, -1, 0, 3, 4):
        longer = random_projection(generator, spread=600) + random_projection(generator, spread=600)
        reference = longer[8:40]
        displaced = longer[8 - displacement:40 - displacement]
        scale = model.reference_scale(reference, 16)
        real, imag = model.reference_bins(reference, scale)
        values = model.correlation(displaced, real, imag, 16)
        index = model.peak(values)
        assert model.peak_lag(index) == displacement, (displacement, model.peak_lag(index))


def test_fit_on_parabola():
    for vertex in (-0.5, -0.3, -0.03, 0.0, 0.2, 0.4375, 0.5):
        values = [int(round(100000 - 3000 * (n - 10 - vertex) ** 2)) for n in range(model.POINTS)]
        index = model.peak(values)
        offset = vertex - (index - 10)
        expected = int(numpy.sign(offset) * numpy.floor(16 * abs(offset) + 0.5))
        assert abs(model.fit(values, index) - expected) <= 1, (vertex, model.fit(values, index), expected)
    assert model.fit([0] * model.POINTS, 0) == 0


def test_fit_rounds_halves_away_from_zero():
    plus_half = [17, 2] + [0] * 61 + [0]
    minus_half = [17, 0] + [0] * 61 + [2]
    assert model.fit(plus_half, 0) == 1
    assert model.fit(minus_half, 0) == -1


def test_resampling_at_integer_shifts():
    generator = numpy.random.default_rng(13)
    frame = generator.integers(0, 256, (model.WIDTH, model.WIDTH))
    for whole_x in range(-4, 5):
        for whole_y in (-4, -1, 0, 2, 4):
            resampled = model.resample(frame, 16 * whole_x, 16 * whole_y)
            padded = numpy.zeros((48, 48), dtype=numpy.int64)
            padded[8:40, 8:40] = frame
            expected = padded[8 + whole_y:40 + whole_y, 8 + whole_x:40 + whole_x]
            assert numpy.array_equal(resampled, expected), (whole_x, whole_y)


def test_accumulators_by_brute_force():
    generator = numpy.random.default_rng(14)
    count = 28
    gap_at = 13
    frames = [generator.integers(0, 256, model.PIXELS) for _ in range(count)]
    accepted = [t >= 2 and t != 9 for t in range(count)]
    history = model.History(8)
    for t in range(count):
        history.add(frames[t].reshape(model.WIDTH, model.WIDTH), accepted[t], gap=(t == gap_at))

    expected = numpy.zeros((8, model.PIXELS), dtype=numpy.int64)
    counts = [0] * 8
    for t in range(count):
        start = gap_at if t >= gap_at else 0
        for channel, lag in enumerate(model.RAW_LAGS):
            if accepted[t] and t - lag >= start:
                expected[channel] += frames[t] * frames[t - lag]
                counts[channel] += 1
        if (t - start) % 2 == 1 and accepted[t] and accepted[t - 1]:
            binned = frames[t - 1] + frames[t]
            for offset, lag in enumerate(model.BINNED_LAGS):
                first = t - 2 * lag - 1
                if first >= start:
                    expected[4 + offset] += binned * (frames[first] + frames[first + 1])
                    counts[4 + offset] += 1
    sums = sum(frames[t] for t in range(count) if accepted[t])

    assert numpy.array_equal(history.accumulators, expected)
    assert history.product_counts == counts, (history.product_counts, counts)
    assert numpy.array_equal(history.sums, sums)
    assert history.sum_count == sum(accepted)


def test_register_reply_and_limits():
    lines = [("word", word) for word in model.write_packet(model.REGISTER_RUN_FRAMES, 20000)]
    lines += [("idle", 10)] + [("word", word) for word in model.read_packet(model.REGISTER_RUN_FRAMES)]
    lines += [("idle", 100)] + [("word", word) for word in model.read_packet(model.REGISTER_ID)]
    lines += [("end",)]
    result = model.run_case(lines)
    words = [word for word, _, _, _ in result.expected]
    assert words == [model.reply_word(1, 16384), model.reply_word(0, 0x4C580108)], [hex(word) for word in words]


def lowered_run_frames_case(run_frames):
    generator = numpy.random.default_rng(16)
    frames = [generator.integers(0, 256, (model.WIDTH, model.WIDTH)) for _ in range(2)]
    reference = model.reference_from_frame(frames[0], 16)
    words = []
    for slot in (0, 1):
        for packet in model.reference_packets(64 * slot, model.reference_words(reference)):
            words += packet
    words += model.write_packet(model.REGISTER_RUN_FRAMES, 5) + model.command_packet(model.OPCODE_START)
    lines = [("word", word) for word in words] + [("idle", 100)]
    for frame in frames:
        lines += [("word", word) for word in model.frame_words(frame)]
    lines += [("idle", 1000)] + [("word", word) for word in model.write_packet(model.REGISTER_RUN_FRAMES, run_frames)]
    lines += [("idle", 3000)] + [("word", word) for word in model.command_packet(model.OPCODE_STATUS)]
    lines += [("end",)]
    result = model.run_case(lines, 6)
    assert not result.problems, result.problems
    headers = [readout["packet"].words[0] for readout in result.block.readouts]
    status = [entry["word"] for entry in result.block.delivered if entry["packet"].kind == "status"]
    return headers, status


def test_lowered_run_frames_ends_run():
    for run_frames in (2, 1, 0):
        headers, status = lowered_run_frames_case(run_frames)
        assert len(headers) == 1 and headers[0] & 0xFFFF == 2, (run_frames, [hex(word) for word in headers])
        assert (status[0] >> 59) & 1 == 0, (run_frames, hex(status[0]))
        assert status[2] & 0xFFFF == 1 and (status[2] >> 16) & 0xFFFF == 2, (run_frames, hex(status[2]))
    headers, status = lowered_run_frames_case(3)
    assert not headers and (status[0] >> 59) & 1 == 1, [hex(word) for word in headers + status]


def test_readout_by_channel_count():
    lags = [1, 2, 3, 4, 6, 8, 10, 12]
    for channels, identity in ((6, 0x4C580106), (7, 0x4C580107), (8, 0x4C580108)):
        words = model.readout_words(channels, 0, 0, 0, model.History(channels))
        assert len(words) == 1 + (channels + 1) * 513, (channels, len(words))
        assert (words[0] >> 56) & 0xF == channels, (channels, hex(words[0]))
        sections = [(word >> 60, (word >> 56) & 0xF, (word >> 48) & 0xFF) for word in words[1::513]]
        expected = [(model.TYPE_COUNT, channel, lag) for channel, lag in enumerate(lags[:channels])]
        expected.append((model.TYPE_COUNT, model.SUMS_SELECT, 0))
        assert sections == expected, (channels, sections)
        assert model.Block(channels).register_value(model.REGISTER_ID) == identity, channels


def test_frame_words_carry_raster_order():
    generator = numpy.random.default_rng(15)
    frame = generator.integers(0, 256, (model.WIDTH, model.WIDTH))
    words = model.frame_words(frame)
    assert words[0] >> 16 == model.FIRST and all(word >> 16 == model.PIXEL for word in words[1:])
    pixels = [value for word in words for value in (word & 0xFF, (word >> 8) & 0xFF)]
    assert numpy.array_equal(numpy.array(pixels).reshape(model.WIDTH, model.WIDTH), frame)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
