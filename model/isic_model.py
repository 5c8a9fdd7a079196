"""Bit-true reference model of the ISI canceller."""

import math
from dataclasses import dataclass, field

import numpy as np

N = 4096
N_BITS = 12
TAPS_MAX = 128
CP_NORMAL = 288
CP_LONG = 352
SYMBOLS_PER_SLOT = 14
DECISION_SHIFT = 6

FLAG_FIRST_MISMATCH = 0
FLAG_FINAL_MISMATCH = 1
FLAG_FIRST_EARLY = 2
FLAG_FIRST_LATE = 3
FLAG_FINAL_EARLY = 4
FLAG_FINAL_LATE = 5
FLAG_SAMPLE_EARLY = 6
FLAG_SAMPLE_LATE = 7
FLAG_TAP_LONG = 8
FLAG_DEADLINE = 9


def sat16(value):
    return np.clip(value, -32768, 32767)


def bitrev(value, bits=N_BITS):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bitrev(t) for t in range(N)], dtype=np.int64)


# twiddle table
def twiddle_entry(r):
    angle = 2.0 * math.pi * r / N
    return (math.floor(16384.0 * math.cos(angle) + 0.5), math.floor(16384.0 * math.sin(angle) + 0.5))


TWIDDLE = [twiddle_entry(r) for r in range(513)]


def cs(e):
    octant = e >> 9
    r = e & 511
    if octant % 2 == 0:
        c, s = TWIDDLE[r]
    else:
        s, c = TWIDDLE[512 - r]
    for _ in range(octant >> 1):
        c, s = -s, c
    return c, s


COS = np.array([cs(e)[0] for e in range(N)], dtype=np.int64)
SIN = np.array([cs(e)[1] for e in range(N)], dtype=np.int64)


def cmul(xr, xi, wr, wi):
    real = xr * wr - xi * wi
    imag = xr * wi + xi * wr
    return sat16((real + 8192) >> 14), sat16((imag + 8192) >> 14)


# stage factors
def stage_exponents(stage):
    """W4096 exponent applied after each stage at every array position, 0 where nothing is applied."""
    group = stage // 4
    kind = stage % 4
    span_bits = N_BITS - 4 * group
    span = 1 << span_bits
    position = np.arange(N, dtype=np.int64) % span
    p3 = (position >> (span_bits - 1)) & 1
    p2 = (position >> (span_bits - 2)) & 1
    p1 = (position >> (span_bits - 3)) & 1
    p0 = (position >> (span_bits - 4)) & 1
    q = position % (span // 16)
    if kind == 0:
        return np.where((p3 & p2) == 1, 1024, 0)
    if kind == 2:
        return np.where((p1 & p0) == 1, 1024, 0)
    if kind == 1:
        return 256 * ((2 * p1 + p0) * (p3 + 2 * p2))
    exponent = q * (p3 + 2 * p2 + 4 * p1 + 8 * p0)
    if group == 0:
        return exponent
    if group == 1:
        return 16 * exponent
    return np.zeros(N, dtype=np.int64)


STAGE_EXPONENTS = [stage_exponents(s) for s in range(N_BITS)]
STAGE_POSITIONS = [np.nonzero(e)[0] for e in STAGE_EXPONENTS]


def engine(frame, inverse):
    """One transform of 4096 (re, im) inputs in natural order; returns (re, im) in stream order."""
    data = np.asarray(frame, dtype=np.int64)
    real = data[:, 0].copy()
    imag = data[:, 1].copy()
    if inverse:
        imag = sat16(-imag)

    for stage in range(N_BITS):
        half = N >> (stage + 1)
        real = real.reshape(-1, 2, half)
        imag = imag.reshape(-1, 2, half)
        upper_real = real[:, 0] + real[:, 1]
        lower_real = real[:, 0] - real[:, 1]
        upper_imag = imag[:, 0] + imag[:, 1]
        lower_imag = imag[:, 0] - imag[:, 1]
        if stage % 2 == 0:
            upper_real = sat16((upper_real + 1) >> 1)
            lower_real = sat16((lower_real + 1) >> 1)
            upper_imag = sat16((upper_imag + 1) >> 1)
            lower_imag = sat16((lower_imag + 1) >> 1)
        else:
            upper_real = sat16(upper_real)
            lower_real = sat16(lower_real)
            upper_imag = sat16(upper_imag)
            lower_imag = sat16(lower_imag)
        real = np.stack([upper_real, lower_real], axis=1).reshape(N)
        imag = np.stack([upper_imag, lower_imag], axis=1).reshape(N)

        positions = STAGE_POSITIONS[stage]
        if positions.size:
            exponent = STAGE_EXPONENTS[stage][positions]
            real[positions], imag[positions] = cmul(real[positions], imag[positions],
                                                    COS[exponent], -SIN[exponent])

    if inverse:
        imag = sat16(-imag)
    return np.stack([real, imag], axis=1)


def engine_float(frame, inverse, exact_twiddles=True):
    """Same decomposition without rounding, for checking the structure against a plain DFT."""
    x = np.asarray(frame, dtype=np.complex128)
    if x.ndim == 2:
        x = x[:, 0] + 1j * x[:, 1]
    if inverse:
        x = np.conj(x)
    for stage in range(N_BITS):
        half = N >> (stage + 1)
        blocks = x.reshape(-1, 2, half)
        upper = blocks[:, 0] + blocks[:, 1]
        lower = blocks[:, 0] - blocks[:, 1]
        x = np.stack([upper, lower], axis=1).reshape(N)
        if stage % 2 == 0:
            x = x / 2
        exponent = STAGE_EXPONENTS[stage]
        if exact_twiddles:
            x = x * np.exp(-2j * np.pi * exponent / N)
        else:
            x = x * (COS[exponent] - 1j * SIN[exponent]) / 16384.0
    if inverse:
        x = np.conj(x)
    return x


def natural_order(stream):
    """Reorder engine output from stream position to natural index."""
    result = np.empty_like(stream)
    result[BITREV] = stream
    return result


# packing
def pack32(pairs):
    pairs = np.asarray(pairs, dtype=np.int64)
    return ((pairs[:, 0] & 0xFFFF) | ((pairs[:, 1] & 0xFFFF) << 16)).astype(np.uint32)


def unpack32(words):
    words = np.asarray(words, dtype=np.int64)
    real = words & 0xFFFF
    imag = (words >> 16) & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return np.stack([real, imag], axis=1)


def pack16(pairs):
    pairs = np.asarray(pairs, dtype=np.int64)
    return ((pairs[:, 0] & 0xFF) | ((pairs[:, 1] & 0xFF) << 8)).astype(np.uint32)


def unpack16(words):
    words = np.asarray(words, dtype=np.int64)
    real = words & 0xFF
    imag = (words >> 8) & 0xFF
    real = np.where(real >= 0x80, real - 0x100, real)
    imag = np.where(imag >= 0x80, imag - 0x100, imag)
    return np.stack([real, imag], axis=1)


def twiddle_words():
    return pack32(np.array(TWIDDLE[:512], dtype=np.int64))


# symbol-level process
@dataclass
class Packet:
    beats: np.ndarray
    user: int


@dataclass
class SymbolRecord:
    index: int
    no_predecessor: bool
    corrected: bool
    taps_active: bool


@dataclass
class Result:
    tones: list = field(default_factory=list)
    flags: int = 0
    symbols: list = field(default_factory=list)
    leftover: int = 0


def prefix_length(index):
    return CP_LONG if index == 0 else CP_NORMAL


def fit_packet(beats, early_flag, late_flag):
    """Pad a short packet with zero beats or cut a long one to exactly 4096 beats."""
    beats = np.asarray(beats, dtype=np.int64)
    if beats.size < N:
        return np.concatenate([beats, np.zeros(N - beats.size, dtype=np.int64)]), 1 << early_flag
    if beats.size > N:
        return beats[:N], 1 << late_flag
    return beats, 0


def take_packet(queue, expected, following, mismatch_flag):
    """Pairing at the head of one decision stream: (packet or None, flags)."""
    flags = 0
    while queue:
        index = queue[0].user & 0xF
        if index == expected:
            return queue.pop(0), flags
        if index == following:
            return None, flags | (1 << FLAG_DEADLINE)
        queue.pop(0)
        flags |= 1 << mismatch_flag
    raise ValueError(f"decision stream ran dry waiting for index {expected}")


def remodulate(decision_words):
    frame = unpack16(decision_words) << DECISION_SHIFT
    return natural_order(engine(frame, True))


def tail_difference(previous, current, prefix):
    j = np.arange(1, TAPS_MAX + 1)
    return sat16(previous[N - j] - current[N - prefix - j])


# convolution index matrix: row k, column j - 1 holds tap number k + j
_ROW = np.arange(TAPS_MAX)[:, None]
_COLUMN = np.arange(1, TAPS_MAX + 1)[None, :]
_TAP_NUMBER = _ROW + _COLUMN
_TAP_VALID = _TAP_NUMBER <= TAPS_MAX


def head_error(taps, difference, long_prefix):
    """ecorr[k] for k = 0..127 from taps h[1..128] (rows of (re, im), index 0 is h[1]) and d[1..128]."""
    taps = np.asarray(taps, dtype=np.int64)
    if long_prefix:
        taps = np.concatenate([taps[64:], np.zeros((64, 2), dtype=np.int64)])
    padded = np.concatenate([np.zeros((1, 2), dtype=np.int64), taps])
    number = np.where(_TAP_VALID, _TAP_NUMBER, 0)
    matrix_real = np.where(_TAP_VALID, padded[number, 0], 0)
    matrix_imag = np.where(_TAP_VALID, padded[number, 1], 0)
    real = matrix_real @ difference[:, 0] - matrix_imag @ difference[:, 1]
    imag = matrix_real @ difference[:, 1] + matrix_imag @ difference[:, 0]
    return np.stack([sat16((real + 16384) >> 15), sat16((imag + 16384) >> 15)], axis=1)


def fit_taps(beats):
    beats = np.asarray(beats, dtype=np.int64)
    flags = 0
    if beats.size > TAPS_MAX:
        beats = beats[:TAPS_MAX]
        flags = 1 << FLAG_TAP_LONG
    taps = np.zeros((TAPS_MAX, 2), dtype=np.int64)
    taps[:beats.size] = unpack32(beats)
    return taps, flags


def process(samples, first, final, taps, control=1, skipped=None):
    """Run packet lists through the block; skipped maps symbol position to 'first' or 'final'
    (the stream whose packet is never offered, so the deadline leaves the symbol uncorrected).

    The model has no notion of time. A packet is taken whole or skipped, so a packet that stops part-way, which
    holds the block until it completes or a core reset, has no counterpart here."""
    if skipped is None:
        skipped = {}
    elif not isinstance(skipped, dict):
        skipped = {position: "final" for position in skipped}
    first_queue = list(first)
    final_queue = list(final)
    tap_queue = list(taps)
    result = Result()

    active = np.zeros((TAPS_MAX, 2), dtype=np.int64)
    taps_active = False
    shadow = None
    previous_index = None

    def load_shadow():
        nonlocal shadow
        if shadow is None and tap_queue:
            packet = tap_queue.pop(0)
            values, flags = fit_taps(packet.beats)
            shadow = (values, packet.user & 0xF)
            result.flags |= flags

    for position, packet in enumerate(samples):
        index = packet.user & 0xF
        alone = (packet.user >> 4) & 1
        received, flags = fit_packet(packet.beats, FLAG_SAMPLE_EARLY, FLAG_SAMPLE_LATE)
        result.flags |= flags
        no_predecessor = (previous_index is None or alone == 1
                          or index != (previous_index + 1) % SYMBOLS_PER_SLOT)
        usable = True

        # first-pass pairing
        first_words = None
        if skipped.get(position) == "first":
            result.flags |= 1 << FLAG_DEADLINE
            usable = False
        else:
            first_packet, flags = take_packet(first_queue, index, (index + 1) % SYMBOLS_PER_SLOT,
                                              FLAG_FIRST_MISMATCH)
            result.flags |= flags
            if first_packet is None:
                usable = False
            else:
                first_words, flags = fit_packet(first_packet.beats, FLAG_FIRST_EARLY, FLAG_FIRST_LATE)
                result.flags |= flags

        # final pairing
        final_words = None
        if not no_predecessor:
            if skipped.get(position) == "final":
                result.flags |= 1 << FLAG_DEADLINE
                usable = False
            else:
                final_packet, flags = take_packet(final_queue, previous_index, index, FLAG_FINAL_MISMATCH)
                result.flags |= flags
                if final_packet is None:
                    usable = False
                else:
                    final_words, flags = fit_packet(final_packet.beats, FLAG_FINAL_EARLY, FLAG_FINAL_LATE)
                    result.flags |= flags

        # tap activation
        load_shadow()
        if shadow is not None and shadow[1] == index:
            active = shadow[0]
            taps_active = True
            shadow = None
            load_shadow()

        # head correction
        symbol = unpack32(received)
        corrected = bool(control & 1) and usable
        if corrected and taps_active:
            current = remodulate(first_words)
            if no_predecessor:
                previous = np.zeros((N, 2), dtype=np.int64)
            else:
                previous = remodulate(final_words)
            prefix = prefix_length(index)
            difference = tail_difference(previous, current, prefix)
            error = head_error(active, difference, prefix == CP_LONG)
            symbol[:TAPS_MAX] = sat16(symbol[:TAPS_MAX] - error)

        result.tones.append(engine(symbol, False))
        result.symbols.append(SymbolRecord(index, no_predecessor, corrected, taps_active))
        previous_index = index

    load_shadow()
    result.leftover = len(first_queue) + len(final_queue) + len(tap_queue)
    return result
