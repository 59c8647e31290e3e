import math

import numpy as np
import pytest

from model import burst, channel


def branch_samples(words, branch):
    fields = np.array([channel.unpack_sample(word) for word in words])
    return fields[:, 2 * branch] + 1j * fields[:, 2 * branch + 1]


def derotated(words, branch):
    k = np.arange(burst.SAMPLES_PER_BURST)
    return branch_samples(words, branch) * np.exp(-1j * burst.ROTATION_STEP * k)


def test_sample_fields():
    word = channel.pack_sample(-1, 2, -32768, 32767)
    assert word == 0x7FFF_8000_0002_FFFF
    assert channel.unpack_sample(word) == (-1, 2, -32768, 32767)


def test_burst_layout():
    bits = channel.random_bits(np.random.default_rng(7))
    symbols = channel.burst_symbols(bits, 5)
    positions = symbols[burst.GUARD_SAMPLES:-burst.GUARD_SAMPLES]
    assert len(positions) == burst.SYMBOLS_PER_BURST
    assert symbols[:7] == [0] * 7
    assert symbols[-7:] == [0] * 7
    training = positions[burst.TRAINING_FIRST:burst.TRAINING_FIRST + burst.TRAINING_LENGTH]
    assert training == [0 if bit else 4 for bit in burst.TRAINING_SEQUENCES[5]]

    # every data symbol carries its three bits in burst order
    recovered = []
    for position in burst.left_data_positions() + burst.right_data_positions():
        recovered.extend(burst.SYMBOL_BITS[positions[position]])
    assert recovered == bits


@pytest.mark.parametrize("offset", [-3, 0, 3])
def test_training_position_and_rotation(offset):
    generated = channel.generate(11, 2, "flat", offset, None)
    tap = generated["taps"][0, 0]
    symbols = derotated(generated["samples"], 0) / (tap * channel.SAMPLE_RMS)
    expected = [1 if bit else -1 for bit in burst.TRAINING_SEQUENCES[2]]
    first = burst.TRAINING_FIRST + burst.GUARD_SAMPLES + offset
    found = symbols[first:first + burst.TRAINING_LENGTH]

    # a constant phase remains from the offset, taken out by the first symbol
    found = found * expected[0] / found[0]
    assert np.max(np.abs(found - expected)) < 1e-3


def test_multipath_convolution():
    generated = channel.generate(12, 0, "urban", -2, None)
    taps = generated["taps"]
    values = np.exp(2j * math.pi * np.array(generated["symbols"]) / 8)
    k = 40
    for branch in range(2):
        received = branch_samples(generated["samples"], branch)[k] / channel.SAMPLE_RMS
        expected = sum(
            taps[branch, j] * values[k + 2 - j] * np.exp(1j * burst.ROTATION_STEP * (k + 2 - j))
            for j in range(burst.CHANNEL_TAPS)
        )
        assert abs(received - expected) < 1e-3


def test_same_seed_same_burst():
    first = channel.generate(13, 1, "hilly", 1, 15)
    second = channel.generate(13, 1, "hilly", 1, 15)
    other = channel.generate(14, 1, "hilly", 1, 15)
    assert first["samples"] == second["samples"]
    assert first["bits"] == second["bits"]
    assert first["samples"] != other["samples"]


@pytest.mark.parametrize("profile", sorted(channel.PROFILES))
def test_branch_level(profile):
    generated = channel.generate(15, 4, profile, 0, 20)
    for branch in range(2):
        taps = generated["taps"][branch]
        assert abs(np.sum(np.abs(taps) ** 2) - 1) < 1e-9
        rms = np.sqrt(np.mean(np.abs(branch_samples(generated["samples"], branch)) ** 2))
        assert 0.85 * channel.SAMPLE_RMS < rms < 1.1 * channel.SAMPLE_RMS


def test_late_taps_profile():
    taps = channel.generate(16, 0, "late_taps", 0, None)["taps"]
    magnitudes = np.abs(taps) / np.abs(taps[:, 3:4])
    assert np.allclose(magnitudes[:, :4], [0.1, 0.3, 0.6, 1.0])
    assert np.allclose(magnitudes[:, 4:], 0)


@pytest.mark.parametrize("snr_db", [10, 20])
def test_noise_level(snr_db):
    # the noise is drawn last, so the same seed gives the same signal
    clean = channel.generate(17, 6, "urban", 0, None)
    noisy = channel.generate(17, 6, "urban", 0, snr_db)
    assert clean["bits"] == noisy["bits"]
    signal_scale = 1 / math.sqrt(1 + 10 ** (-snr_db / 10))
    for branch in range(2):
        signal = branch_samples(clean["samples"], branch) * signal_scale
        noise = branch_samples(noisy["samples"], branch) - signal
        measured = 10 * math.log10(np.mean(np.abs(signal) ** 2) / np.mean(np.abs(noise) ** 2))
        assert abs(measured - snr_db) < 1.5


def test_full_scale_saturates():
    received = np.array([[40000 - 40000j]])
    assert channel.quantize(received[0, 0].real) == 32767
    assert channel.quantize(received[0, 0].imag) == -32768
