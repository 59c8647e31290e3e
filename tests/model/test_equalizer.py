import math

import pytest

from model import burst, cases, channel, equalizer, tables

BURSTS = 40
HALF_BITS = BURSTS * burst.SOFT_BITS_PER_HALF
ALL_PROFILES = tuple(sorted(channel.PROFILES))

# 8PSK at 20 dB a branch with two branches leaves almost no raw errors,
# so 1e-3 a half allows for the reduced-state trellis and fixed point
LOW_ERROR_RATE = 1e-3

# at 12 dB a half sees some tens of errors over 40 bursts, enough to compare
# the halves, and a half lost to a reversed channel is near random
HALF_RATIO = 2.0
NOISY_SNR = 12
NOISY_ERROR_RATE = 0.05

SATURATED_ERROR = math.sqrt(4095 * 256)


NOISELESS_OFFSETS = (-4, -3, 0, 3, 4)

# listed misses as (profile, offset, soft bit), wrong or zero without noise:
# the right-half prefilter windows of the last data symbols reach past
# sample 155, which reads as zero, so a late burst on a long channel loses
# its last bits. the set must match exactly, to keep the list true
NOISELESS_MISSES = {
    ("hilly", 3, 345),
    ("hilly", 4, 342),
    ("hilly", 4, 344),
    ("hilly", 4, 345),
}


def test_noiseless_bursts_are_exact():
    table = tables.table_image(cases.training_map())
    misses = set()
    for seed, profile in enumerate(ALL_PROFILES):
        for offset in NOISELESS_OFFSETS:
            code = (seed + offset) % 8
            generated = channel.generate(100 + seed, code, profile, offset, None)
            soft = equalizer.equalize_burst(generated["samples"], code, table)["soft"]
            decided = equalizer.hard_bits(soft)
            for index, bit in enumerate(generated["bits"]):
                if decided[index] != bit or soft[index] == 0:
                    misses.add((profile, offset, index))
    assert misses == NOISELESS_MISSES


@pytest.mark.parametrize("profiles", [ALL_PROFILES, ("late_taps",)], ids=["all", "late_taps"])
def test_error_rate_at_20_db(profiles):
    errors = equalizer.error_counts(profiles, 20, BURSTS, 5000)
    print("20 dB", profiles, errors)
    assert errors["left"] <= LOW_ERROR_RATE * HALF_BITS
    assert errors["right"] <= LOW_ERROR_RATE * HALF_BITS


@pytest.mark.parametrize("profiles", [ALL_PROFILES, ("late_taps",)], ids=["all", "late_taps"])
def test_halves_match_at_12_db(profiles):
    errors = equalizer.error_counts(profiles, NOISY_SNR, BURSTS, 5000)
    print(NOISY_SNR, "dB", profiles, errors)
    left = errors["left"]
    right = errors["right"]
    assert left <= NOISY_ERROR_RATE * HALF_BITS
    assert right <= NOISY_ERROR_RATE * HALF_BITS
    assert left <= HALF_RATIO * max(right, 1)
    assert right <= HALF_RATIO * max(left, 1)


def unpack_complex(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    real -= 0x10000 if real & 0x8000 else 0
    imag -= 0x10000 if imag & 0x8000 else 0
    return complex(real, imag)


def test_max_metrics_saturate_a_whole_half():
    table = tables.table_image(cases.training_map())
    channel_word = {"right": 0, "left": 7}
    sample_word = {"right": 16, "left": 77}
    for case in cases.sets()["max_metrics"]:
        half = case["saturated_half"]
        combined = equalizer.equalize_burst(case["samples"], case["code"], table)["combined"]
        taps = [unpack_complex(combined[channel_word[half] + j]) for j in range(burst.CHANNEL_TAPS)]
        reach = sum(abs(tap) for tap in taps)

        # |y - sum g x| >= |y| - sum |g| for unit symbols, so no hypothesis of
        # any survivor comes within the saturation level of the branch metric
        for n in range(61):
            y = unpack_complex(combined[sample_word[half] + n])
            assert abs(y) - reach >= SATURATED_ERROR, (half, 87 + n, abs(y), reach)


def test_soft_words_carry_soft_bits_in_order():
    generated = channel.generate(200, 3, "urban", 1, 12)
    table = tables.table_image(cases.training_map())
    result = equalizer.equalize_burst(generated["samples"], 3, table)
    words = result["soft_words"]
    assert len(words) == 44
    for index, value in enumerate(result["soft"]):
        assert -127 <= value <= 127
        assert (words[index // 8] >> (8 * (index % 8))) & 0xFF == value & 0xFF
    assert words[43] >> 32 == 0
