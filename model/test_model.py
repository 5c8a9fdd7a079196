import filecmp
import math
import pathlib

import numpy as np
import pytest

import channel
import gen_cases
import isic_model as model
from isic_model import N, Packet


def random_frame(seed, amplitude):
    rng = np.random.default_rng(seed)
    return rng.integers(-amplitude, amplitude, (N, 2))


def complex_of(pairs):
    return pairs[:, 0] + 1j * pairs[:, 1]


def reference_dft(frame, inverse):
    x = complex_of(np.asarray(frame, dtype=np.float64))
    if inverse:
        return np.fft.ifft(x) * N / 64
    return np.fft.fft(x) / 64


# scalar engine written straight from the arithmetic rules, to check the vectorized one
def scalar_engine(frame, inverse):
    def sat(value):
        return min(max(value, -32768), 32767)

    values = [[int(re), int(im)] for re, im in frame]
    if inverse:
        values = [[re, sat(-im)] for re, im in values]
    for stage in range(12):
        block = 4096 >> stage
        half = block // 2
        for base in range(0, N, block):
            for i in range(base, base + half):
                a, c = values[i], values[i + half]
                upper = [a[0] + c[0], a[1] + c[1]]
                lower = [a[0] - c[0], a[1] - c[1]]
                if stage % 2 == 0:
                    upper = [sat((v + 1) >> 1) for v in upper]
                    lower = [sat((v + 1) >> 1) for v in lower]
                else:
                    upper = [sat(v) for v in upper]
                    lower = [sat(v) for v in lower]
                values[i], values[i + half] = upper, lower
        group, kind = divmod(stage, 4)
        span_bits = 12 - 4 * group
        for p in range(N):
            local = p % (1 << span_bits)
            p3, p2, p1, p0 = [(local >> (span_bits - b)) & 1 for b in (1, 2, 3, 4)]
            q = local % ((1 << span_bits) // 16)
            exponent = 0
            if kind == 0 and p3 and p2:
                exponent = 1024
            elif kind == 1:
                exponent = 256 * (2 * p1 + p0) * (p3 + 2 * p2)
            elif kind == 2 and p1 and p0:
                exponent = 1024
            elif kind == 3 and group < 2:
                exponent = q * (p3 + 2 * p2 + 4 * p1 + 8 * p0) * (1 if group == 0 else 16)
            if exponent:
                c, s = model.cs(exponent)
                xr, xi = values[p]
                real = xr * c + xi * s
                imag = -xr * s + xi * c
                values[p] = [sat((real + 8192) >> 14), sat((imag + 8192) >> 14)]
    if inverse:
        values = [[re, sat(-im)] for re, im in values]
    return np.array(values, dtype=np.int64)


# twiddles
def test_twiddle_table():
    assert model.TWIDDLE[0] == (16384, 0)
    assert model.TWIDDLE[512] == (11585, 11585)
    assert model.cs(1024) == (0, 16384)
    for e in range(N):
        c, s = model.cs(e)
        assert abs(c - 16384 * math.cos(2 * math.pi * e / N)) <= 0.5 + 1e-9
        assert abs(s - 16384 * math.sin(2 * math.pi * e / N)) <= 0.5 + 1e-9


def test_minus_j_through_generic_multiply():
    xr = np.array([1000, -32768, 5])
    xi = np.array([-7, 200, 32767])
    real, imag = model.cmul(xr, xi, 0, -16384)
    assert list(real) == list(xi)
    assert list(imag) == list(model.sat16(-xr))


# structure
@pytest.mark.parametrize("inverse", [False, True])
def test_float_decomposition_matches_dft(inverse):
    frame = random_frame(1, 20000)
    result = model.natural_order(model.engine_float(frame, inverse))
    assert np.max(np.abs(result - reference_dft(frame, inverse))) < 1e-9


@pytest.mark.parametrize("inverse", [False, True])
def test_table_twiddles_close_to_dft(inverse):
    frame = random_frame(2, 2000)
    result = model.natural_order(model.engine_float(frame, inverse, exact_twiddles=False))
    assert np.max(np.abs(result - reference_dft(frame, inverse))) < 0.5


@pytest.mark.parametrize("inverse", [False, True])
def test_bit_true_engine_within_quantization(inverse):
    frame = random_frame(3, 4000)
    result = complex_of(model.natural_order(model.engine(frame, inverse)))
    error = np.abs(result - reference_dft(frame, inverse))
    assert np.sqrt(np.mean(error ** 2)) < 3.0
    # rounding half up leaves its bias on the few bins that collect a constant
    assert np.max(error) < 64


@pytest.mark.parametrize("seed, amplitude, inverse", [(4, 32768, False), (5, 8192, True)])
def test_vectorized_engine_matches_scalar_rules(seed, amplitude, inverse):
    frame = random_frame(seed, amplitude)
    assert np.array_equal(model.engine(frame, inverse), scalar_engine(frame, inverse))


def test_impulse_gives_flat_spectrum():
    frame = np.zeros((N, 2), dtype=np.int64)
    frame[0] = [6400, -3200]
    result = model.engine(frame, False)
    assert np.all(result == [100, -50])


# correction arithmetic
def test_head_error_matches_direct_sum():
    rng = np.random.default_rng(6)
    taps = rng.integers(-32768, 32768, (128, 2))
    difference = rng.integers(-32768, 32768, (128, 2))
    for long_prefix in (False, True):
        error = model.head_error(taps, difference, long_prefix)
        for k in (0, 1, 50, 63, 64, 100, 127):
            total_real = total_imag = 0
            last = 128 - 64 if long_prefix else 128
            for m in range(k + 1, last + 1):
                hr, hi = taps[m - 1 + (64 if long_prefix else 0)]
                dr, di = difference[m - k - 1]
                total_real += int(hr) * int(dr) - int(hi) * int(di)
                total_imag += int(hr) * int(di) + int(hi) * int(dr)
            expected = [min(max((v + 16384) >> 15, -32768), 32767) for v in (total_real, total_imag)]
            assert list(error[k]) == expected


# channel with echoes beyond the prefix
PATHS = channel.LATE_ECHOES
INDICES = [12, 13, 0, 1, 2]


@pytest.fixture(scope="module")
def traffic():
    rng = np.random.default_rng(11)
    decisions = [channel.random_decisions(rng, "qam16" if i % 2 else "qpsk") for i in range(len(INDICES))]
    received = channel.receive([(i, d, False) for i, d in zip(INDICES, decisions)], PATHS)
    samples = [Packet(model.pack32(r), i) for r, i in zip(received, INDICES)]
    decision_packets = [Packet(model.pack16(d), i) for d, i in zip(decisions, INDICES)]
    taps = [Packet(model.pack32(channel.late_taps(PATHS)), INDICES[0])]
    return decisions, samples, decision_packets, taps


def tone_error(tones, decisions):
    used = channel.used_tones()
    ideal = channel.ideal_tones(decisions, PATHS)[used]
    natural = complex_of(model.natural_order(tones))[used]
    return np.mean(np.abs(natural - ideal) ** 2) / np.mean(np.abs(ideal) ** 2)


def test_correction_removes_late_echoes(traffic):
    decisions, samples, first, taps = traffic
    corrected = model.process(samples, first, first[:-1], taps, control=1)
    plain = model.process(samples, first, first[:-1], taps, control=0)
    assert corrected.flags == 0 and plain.flags == 0
    for position, index in enumerate(INDICES):
        with_correction = tone_error(corrected.tones[position], decisions[position])
        without = tone_error(plain.tones[position], decisions[position])
        assert with_correction < 1e-5, index
        assert with_correction < without / 100, index


def test_tones_are_bit_exact_repeatable(traffic):
    decisions, samples, first, taps = traffic
    one = model.process(samples, first, first[:-1], taps)
    two = model.process(samples, first, first[:-1], taps)
    assert all(np.array_equal(a, b) for a, b in zip(one.tones, two.tones))


# pairing rules
def test_mismatched_packets_are_dropped(traffic):
    decisions, samples, first, taps = traffic
    reference = model.process(samples[:3], first[:3], first[:2], taps)
    junk_first = Packet(first[0].beats, 5)
    junk_final = Packet(first[0].beats, 9)
    result = model.process(samples[:3], [first[0], junk_first] + first[1:3], [first[0], junk_final, first[1]], taps)
    assert result.flags == 0b11
    assert all(np.array_equal(a, b) for a, b in zip(result.tones, reference.tones))


def test_next_index_marks_packet_lost(traffic):
    decisions, samples, first, taps = traffic
    reference = model.process(samples[:3], first[:3], first[:2], taps)
    plain = model.process(samples[:3], first[:3], first[:2], taps, control=0)
    result = model.process(samples[:3], first[:3], [first[1]], taps)
    assert result.flags == 1 << model.FLAG_DEADLINE
    assert not result.symbols[1].corrected
    assert np.array_equal(result.tones[1], plain.tones[1])
    assert np.array_equal(result.tones[2], reference.tones[2])


def test_deadline_skip_leaves_symbol_uncorrected(traffic):
    decisions, samples, first, taps = traffic
    plain = model.process(samples[:3], first[:3], first[:2], taps, control=0)
    result = model.process(samples[:3], first[:3], first[:2], taps, skipped={1: "final"})
    assert result.flags == (1 << model.FLAG_DEADLINE) | (1 << model.FLAG_FINAL_MISMATCH)
    assert np.array_equal(result.tones[1], plain.tones[1])


def test_no_predecessor_bit_and_index_gap(traffic):
    decisions, samples, first, taps = traffic
    alone = Packet(samples[1].beats, samples[1].user | 0x10)
    result = model.process([samples[0], alone], first[:2], [], taps)
    assert result.symbols[1].no_predecessor and result.symbols[1].corrected
    gap = model.process([samples[0], samples[2]], [first[0], first[2]], [], taps)
    assert gap.symbols[1].no_predecessor
    assert result.flags == 0 and gap.flags == 0


def test_padding_and_cutting_flags(traffic):
    decisions, samples, first, taps = traffic
    short_sample = Packet(samples[0].beats[:4000], samples[0].user)
    long_first = Packet(np.concatenate([first[0].beats, first[0].beats[:10]]), first[0].user)
    short_final = Packet(first[0].beats[:100], first[0].user)
    long_taps = Packet(np.concatenate([taps[0].beats, taps[0].beats[:3]]), taps[0].user)
    result = model.process([short_sample, samples[1]], [long_first, first[1]], [short_final], [long_taps])
    expected = (1 << model.FLAG_SAMPLE_EARLY) | (1 << model.FLAG_FIRST_LATE) | (1 << model.FLAG_FINAL_EARLY)
    assert result.flags == expected | (1 << model.FLAG_TAP_LONG)


def test_tap_set_waits_for_its_symbol(traffic):
    decisions, samples, first, taps = traffic
    late = [Packet(taps[0].beats, 1)]
    plain = model.process(samples, first, first[:-1], late, control=0)
    result = model.process(samples, first, first[:-1], late)
    assert [record.taps_active for record in result.symbols] == [False, False, False, True, True]
    assert all(np.array_equal(result.tones[p], plain.tones[p]) for p in range(3))
    assert not np.array_equal(result.tones[3], plain.tones[3])


def test_short_tap_set_gives_no_long_prefix_correction(traffic):
    decisions, samples, first, taps = traffic
    short = [Packet(taps[0].beats[:64], taps[0].user)]
    plain = model.process(samples[:3], first[:3], first[:2], short, control=0)
    result = model.process(samples[:3], first[:3], first[:2], short)
    assert np.array_equal(result.tones[2], plain.tones[2])
    assert not np.array_equal(result.tones[1], plain.tones[1])


# generated cases are current
def test_generated_cases_are_current(tmp_path, monkeypatch):
    committed = pathlib.Path(gen_cases.CASES)
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    monkeypatch.setattr("sys.argv", ["gen_cases.py"])
    gen_cases.main()
    for directory in sorted(tmp_path.iterdir()):
        names = sorted(path.name for path in directory.iterdir())
        assert names == sorted(path.name for path in (committed / directory.name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(directory, committed / directory.name, names, shallow=False)
        assert not mismatch and not errors, (directory.name, mismatch, errors)
