"""Normal bursts through a two-branch multipath channel, as the front end delivers them."""

import math

import numpy as np

from model import burst

SAMPLE_RMS = 2048
SAMPLE_LIMIT = 32767
TIMING_OFFSETS = range(-3, 4)

# tap powers at symbol spacing, tap 0 first; faded profiles draw every tap
# complex Gaussian, fixed ones keep the magnitudes and draw only the phases
PROFILES = {
    "flat": {"powers": (1.0, 0, 0, 0, 0, 0, 0), "faded": False},
    "rural": {"powers": (1.0, 0.2, 0.04, 0, 0, 0, 0), "faded": True},
    "urban": {"powers": (1.0, 0.5, 0.25, 0.12, 0.06, 0.03, 0.015), "faded": True},
    "hilly": {"powers": (1.0, 0.4, 0.1, 0.05, 0.3, 0.25, 0.1), "faded": True},
    "two_path": {"powers": (1.0, 0, 0.8, 0, 0, 0, 0), "faded": False},
    "late_taps": {"powers": (0.01, 0.09, 0.36, 1.0, 0, 0, 0), "faded": False},
}


def random_bits(rng):
    return [int(bit) for bit in rng.integers(0, 2, 2 * burst.SOFT_BITS_PER_HALF)]


def data_symbols(bits):
    triples = zip(bits[0::3], bits[1::3], bits[2::3])
    return [burst.GRAY_MAP[triple] for triple in triples]


def burst_symbols(bits, training_code):
    # guard, tail, data, training, data, tail, guard as 8PSK symbol indices
    half = burst.SOFT_BITS_PER_HALF
    guard = [burst.GUARD_SYMBOL] * burst.GUARD_SAMPLES
    tail = [burst.TAIL_SYMBOL] * burst.TAIL_LENGTH
    left = data_symbols(bits[:half])
    right = data_symbols(bits[half:])
    training = burst.training_symbols(training_code)
    symbols = guard + tail + left + training + right + tail + guard
    assert len(symbols) == burst.SAMPLES_PER_BURST
    return symbols


def transmitted(symbols):
    k = np.arange(len(symbols))
    values = np.exp(2j * math.pi * np.array(symbols) / 8)
    return values * np.exp(1j * burst.ROTATION_STEP * k)


def draw_channel(rng, profile):
    powers = np.array(PROFILES[profile]["powers"], dtype=float)
    phases = np.exp(2j * math.pi * rng.random((2, burst.CHANNEL_TAPS)))
    if PROFILES[profile]["faded"]:
        magnitudes = np.abs(rng.standard_normal((2, burst.CHANNEL_TAPS)) + 1j * rng.standard_normal((2, burst.CHANNEL_TAPS)))
        magnitudes = magnitudes * np.sqrt(powers / 2)
    else:
        magnitudes = np.tile(np.sqrt(powers), (2, 1))
    taps = magnitudes * phases

    # every branch gets unit energy, so the SNR holds for each branch alone
    energy = np.sum(np.abs(taps) ** 2, axis=1, keepdims=True)
    return taps / np.sqrt(energy)


def receive(symbols, taps, offset, snr_db, rng):
    signal = transmitted(symbols)
    length = len(signal)
    received = np.zeros((2, length), dtype=complex)
    for branch in range(2):
        for tap in range(burst.CHANNEL_TAPS):
            shift = offset + tap
            first = max(0, shift)
            last = min(length, length + shift)
            received[branch, first:last] += taps[branch, tap] * signal[first - shift:last - shift]

    noise_power = 0.0 if snr_db is None else 10 ** (-snr_db / 10)
    if noise_power > 0:
        noise = rng.standard_normal((2, length)) + 1j * rng.standard_normal((2, length))
        received += noise * math.sqrt(noise_power / 2)
    return received * (SAMPLE_RMS / math.sqrt(1 + noise_power))


def quantize(value):
    return int(np.clip(np.rint(value), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT))


def pack_sample(i0, q0, i1, q1):
    word = 0
    for field, value in enumerate((i0, q0, i1, q1)):
        word |= (value & 0xFFFF) << (16 * field)
    return word


def unpack_sample(word):
    fields = [(word >> (16 * field)) & 0xFFFF for field in range(4)]
    return tuple(value - 0x10000 if value & 0x8000 else value for value in fields)


def sample_words(received):
    words = []
    for k in range(received.shape[1]):
        branch0 = received[0, k]
        branch1 = received[1, k]
        words.append(pack_sample(quantize(branch0.real), quantize(branch0.imag), quantize(branch1.real), quantize(branch1.imag)))
    return words


def generate(seed, training_code, profile, offset, snr_db):
    """One burst, drawn from numpy.random.default_rng(seed); snr_db None is noiseless."""
    rng = np.random.default_rng(seed)
    bits = random_bits(rng)
    symbols = burst_symbols(bits, training_code)
    taps = draw_channel(rng, profile)
    received = receive(symbols, taps, offset, snr_db, rng)
    return {
        "bits": bits,
        "symbols": symbols,
        "taps": taps,
        "offset": offset,
        "samples": sample_words(received),
    }
