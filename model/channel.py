"""OFDM symbols through a multipath channel whose late echoes exceed the prefix."""

import numpy as np

from isic_model import N, TAPS_MAX, CP_NORMAL, prefix_length, sat16

USED_TONES = 3300
GAP = 1024

# decision levels: QPSK at +-32 and 16-QAM at +-16, +-48 keep the time signal near 2,600 rms
QPSK_LEVELS = np.array([-32, 32])
QAM16_LEVELS = np.array([-48, -16, 16, 48])

# paths as (delay in samples, complex gain)
LATE_ECHOES = [(0, 0.70 + 0.10j), (37, 0.18 - 0.12j), (300, 0.06 + 0.05j), (340, -0.05 + 0.04j),
               (380, 0.05 - 0.03j), (410, -0.03 - 0.04j)]


def used_tones():
    half = USED_TONES // 2
    return np.concatenate([np.arange(1, half + 1), np.arange(N - half, N)])


def random_decisions(rng, modulation):
    levels = QPSK_LEVELS if modulation == "qpsk" else QAM16_LEVELS
    decisions = np.zeros((N, 2), dtype=np.int64)
    tones = used_tones()
    decisions[tones, 0] = rng.choice(levels, tones.size)
    decisions[tones, 1] = rng.choice(levels, tones.size)
    return decisions


def time_signal(decisions):
    """x[n] = sum over k of D[k] exp(+j 2 pi k n / N), what the engine's IFFT of D << 6 approximates."""
    spectrum = decisions[:, 0] + 1j * decisions[:, 1]
    return np.fft.ifft(spectrum) * N


def receive(symbols, paths):
    """symbols: list of (index, decisions, gap_before). Returns prefix-stripped received symbols as (re, im) ints.

    A gap of silence longer than the channel is sent before the first symbol and wherever gap_before is set,
    so a symbol after a gap has nothing to spill into it."""
    pieces = []
    starts = []
    length = 0
    for number, (index, decisions, gap_before) in enumerate(symbols):
        if number == 0 or gap_before:
            pieces.append(np.zeros(GAP, dtype=np.complex128))
            length += GAP
        body = time_signal(decisions)
        prefix = prefix_length(index)
        starts.append(length + prefix)
        pieces.append(np.concatenate([body[N - prefix:], body]))
        length += prefix + N
    sent = np.concatenate(pieces)

    received = np.zeros(sent.size, dtype=np.complex128)
    for delay, gain in paths:
        received[delay:] += gain * sent[:sent.size - delay]

    result = []
    for start in starts:
        window = received[start:start + N]
        samples = np.stack([np.floor(window.real + 0.5), np.floor(window.imag + 0.5)], axis=1).astype(np.int64)
        result.append(sat16(samples))
    return result


def late_taps(paths):
    """h[1..128] in Q0.15 as (re, im) rows, tap m at delay 288 + m."""
    taps = np.zeros((TAPS_MAX, 2), dtype=np.int64)
    for delay, gain in paths:
        m = delay - CP_NORMAL
        if 1 <= m <= TAPS_MAX:
            taps[m - 1] += [int(np.floor(gain.real * 32768 + 0.5)), int(np.floor(gain.imag * 32768 + 0.5))]
    return sat16(taps)


def ideal_tones(decisions, paths):
    """Channel frequency response times data, scaled like the engine's DFT/64 of the received symbol."""
    k = np.arange(N)
    response = sum(gain * np.exp(-2j * np.pi * k * delay / N) for delay, gain in paths)
    return response * (decisions[:, 0] + 1j * decisions[:, 1]) * N / 64


def diffuse_channel(rng, level=0.004):
    """The late echoes plus a weak random path at every delay 289..416, so that all 128 taps are nonzero."""
    paths = list(LATE_ECHOES)
    for delay in range(CP_NORMAL + 1, CP_NORMAL + TAPS_MAX + 1):
        paths.append((delay, complex(rng.normal(0.0, level), rng.normal(0.0, level))))
    return paths
