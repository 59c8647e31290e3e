"""Writes the testbench cases in tests/cases/ from the channel generator and the model.

Run from the project root: python3 -m model.cases
"""

import cmath
import pathlib
import sys

import numpy

from model import burst, channel, equalizer, intake, tables

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CARRIERS = 32
TIMESLOTS = 8
WORKLOAD_BURSTS = 24
WORKLOAD_PROFILES = ("urban", "hilly", "rural", "two_path", "late_taps", "flat")
WORKLOAD_SNR = (None, 30, 24, 20, 16, 12, 8)
LATE_TAPS_OFFSETS = (0, -2, 1, 3)
LATE_TAPS_SNR = (None, 25, 20, 15)

# signal levels in quarter octaves below the nominal rms, so that the channel
# energy of the prefilter design takes the odd bit lengths from 33 down to 11
# (17 aside), at the outermost timing offsets. The last burst is four times
# the nominal level with noise, so that the normalization shifts are large.
LEVEL_STEPS = (1, 7, 15, 17, 19, 21, 23, 25, 27, 31, 33, 35, 37)
LEVEL_PROFILES = ("urban", "hilly", "rural", "two_path", "flat", "late_taps")
LOUD_LEVEL = 4.0
LOUD_SNR = 20
OUTER_OFFSETS = (-4, 4)

# full-scale samples over a half must stay clear of every estimator
# observation (samples 69 to 92 over the offsets -4 to +4), so the burst
# sits at offset +3 and its halves start at samples 67 and 94
MAX_METRICS_OFFSET = 3
MAX_METRICS_LEFT = range(0, 68)
MAX_METRICS_RIGHT = range(93, burst.SAMPLES_PER_BURST)
FULL_SCALE = 32767

# bursts at the ends of the input range, as (name, carrier, timeslot)
EXTREMES = (("silent", 28, 5), ("noise", 29, 2), ("saturated_tap", 0, 0), ("constant", 27, 3))
EXTREMES_SEED = 5000
SATURATED_OFFSET = 0


def training_map():
    """Training sequence code of every carrier and timeslot."""
    return [[(3 * carrier + timeslot) % 8 for timeslot in range(TIMESLOTS)] for carrier in range(CARRIERS)]


def workload():
    bursts = []
    for index in range(WORKLOAD_BURSTS):
        carrier = (7 * index + 3) % CARRIERS
        timeslot = (3 * index + 1) % TIMESLOTS
        profile = WORKLOAD_PROFILES[index % len(WORKLOAD_PROFILES)]
        offset = channel.TIMING_OFFSETS[index % len(channel.TIMING_OFFSETS)]
        snr = WORKLOAD_SNR[index % len(WORKLOAD_SNR)]
        bursts.append((1000 + index, carrier, timeslot, profile, offset, snr))
    return bursts


def late_taps():
    bursts = []
    for index, (offset, snr) in enumerate(zip(LATE_TAPS_OFFSETS, LATE_TAPS_SNR)):
        carrier = (11 * index + 5) % CARRIERS
        timeslot = (5 * index + 2) % TIMESLOTS
        bursts.append((2000 + index, carrier, timeslot, "late_taps", offset, snr))
    return bursts


def levels():
    bursts = []
    for index, step in enumerate(LEVEL_STEPS):
        carrier = (13 * index + 2) % CARRIERS
        timeslot = (3 * index + 5) % TIMESLOTS
        offset = OUTER_OFFSETS[index % 2]
        definition = (4000 + step, carrier, timeslot, LEVEL_PROFILES[step % len(LEVEL_PROFILES)], offset, None)
        bursts.append((definition, 2 ** (-step / 4)))
    bursts.append(((4100, 9, 3, "urban", OUTER_OFFSETS[0], LOUD_SNR), LOUD_LEVEL))
    return bursts


def scaled(samples, level):
    return [channel.pack_sample(*[channel.quantize(value * level) for value in channel.unpack_sample(word)]) for word in samples]


def full_scale(samples, indices, phase):
    # constant after derotation, so the prefilter sees a full-scale level
    samples = list(samples)
    for k in indices:
        value = FULL_SCALE * cmath.exp(1j * (phase + burst.ROTATION_STEP * k))
        i = channel.quantize(value.real)
        q = channel.quantize(value.imag)
        samples[k] = channel.pack_sample(i, q, i, q)
    return samples


def max_metrics_halves():
    return (("right", MAX_METRICS_RIGHT, 0.3), ("left", MAX_METRICS_LEFT, 1.9))


def random_samples(seed):
    rng = numpy.random.default_rng(seed)
    return [channel.pack_sample(*[int(value) for value in rng.integers(-FULL_SCALE - 1, FULL_SCALE + 1, 4)]) for _ in range(burst.SAMPLES_PER_BURST)]


def saturated_tap_samples(code, table):
    # every observation of tap 0 at full scale with the sign of its coefficient,
    # so that the least-squares sum reaches 2^32 and the tap saturates
    samples = [0] * burst.SAMPLES_PER_BURST
    for m in range(tables.OBSERVATIONS):
        k = tables.FIRST_OBSERVATION + 4 + SATURATED_OFFSET + m
        word = table[tables.WORDS_PER_SEQUENCE * code + m // 2]
        coefficient = (word >> 16 if m % 2 else word) & 0xFFFF
        direction = -1 if coefficient & 0x8000 else 1
        corners = [(i, q) for i in (-FULL_SCALE - 1, FULL_SCALE) for q in (-FULL_SCALE - 1, FULL_SCALE)]
        i, q = max(corners, key=lambda corner: direction * intake.derotate(k, *corner)[0])
        samples[k] = channel.pack_sample(i, q, i, q)
    return samples


def extremes(training):
    table = tables.table_image(training)
    result = []
    for index, (name, carrier, timeslot) in enumerate(EXTREMES):
        code = training[carrier][timeslot]
        if name == "silent":
            samples = [0] * burst.SAMPLES_PER_BURST
        elif name == "noise":
            samples = random_samples(EXTREMES_SEED + index)
        elif name == "saturated_tap":
            samples = saturated_tap_samples(code, table)
        else:
            samples = full_scale([0] * burst.SAMPLES_PER_BURST, range(burst.SAMPLES_PER_BURST), 0.3)
        result.append({"carrier": carrier, "timeslot": timeslot, "code": code, "samples": samples})
    return result


def build(definition, training):
    seed, carrier, timeslot, profile, offset, snr = definition
    code = training[carrier][timeslot]
    generated = channel.generate(seed, code, profile, offset, snr)
    return {"carrier": carrier, "timeslot": timeslot, "code": code, **generated}


def sets():
    training = training_map()
    result = {
        "workload": [build(definition, training) for definition in workload()],
        "late_taps": [build(definition, training) for definition in late_taps()],
        "max_metrics": [],
        "levels": [],
    }
    for definition, level in levels():
        case = build(definition, training)
        case["samples"] = scaled(case["samples"], level)
        result["levels"].append(case)
    for index, (half, indices, phase) in enumerate(max_metrics_halves()):
        carrier = 30 + index
        timeslot = 6 + index
        definition = (3000 + index, carrier, timeslot, "urban", MAX_METRICS_OFFSET, 25)
        case = build(definition, training)
        case["samples"] = full_scale(case["samples"], indices, phase)
        case["saturated_half"] = half
        result["max_metrics"].append(case)
    result["extremes"] = extremes(training)
    return result


def meta_word(case):
    return case["carrier"] | (case["timeslot"] << 5) | (case["code"] << 8)


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def files():
    """Name and text of every case file."""
    table = tables.table_image(training_map())
    texts = {"table.hex": hex_lines(table, 8)}
    for name, cases in sets().items():
        meta = []
        samples = []
        soft = []
        for case in cases:
            meta.append(meta_word(case))
            samples.extend(case["samples"])
            soft.extend(equalizer.equalize_burst(case["samples"], case["code"], table)["soft_words"])
        texts[name + "_meta.hex"] = hex_lines(meta, 8)
        texts[name + "_samples.hex"] = hex_lines(samples, 16)
        texts[name + "_soft.hex"] = hex_lines(soft, 16)
    return texts


def main():
    directory = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else CASES_DIRECTORY
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in files().items():
        (directory / name).write_text(text)
        print("%s: %d lines" % (directory / name, text.count("\n")))


if __name__ == "__main__":
    main()
