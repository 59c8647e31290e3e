#!/usr/bin/env python3
"""Channel estimator RTL against model/estimator.py, with stalls on both read ports.

Usage: tests/unit/estimator/run_test.py [--seeds N]
"""

import argparse
import cmath
import math
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import burst, channel, estimator, intake, tables  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "estimator")
SOURCES = [
    "rtl/channel_estimator.sv",
    "rtl/clock_gate.sv",
    "tests/unit/estimator/estimator_memory.sv",
    "tests/unit/estimator/estimator_tb.sv",
]
SLOT_WORDS = 160
SLOTS = 6
RANDOM_TABLE = 1
EXTREME_TABLE = 2
EXTREME_CODE = 5

# bursts that see a reset at a random point, and are then sent again
RESET_BURSTS = (4, 7)

# cycles of each phase of the RTL from taking a descriptor to taking the
# next one, when both memories grant every request and the estimate is
# taken at once: the first search pass reads a sample a cycle and the other
# fourteen one every other cycle, and each least-squares beat is one product
PHASE_CYCLES = {
    "map and training words": 5,
    "search": estimator.OBSERVATIONS + 14 * 2 * estimator.OBSERVATIONS - 1 + 11,
    "least-squares taps": burst.CHANNEL_TAPS * estimator.BRANCHES * 2 * estimator.OBSERVATIONS + 7,
    "noise power": estimator.OBSERVATIONS * (burst.CHANNEL_TAPS + 1) + 10,
    "estimate held": 1,
}
CYCLES = sum(PHASE_CYCLES.values())
LATENCY = CYCLES - 1

# a least-squares beat reads one sample and one inverse word
BUFFER_READS = estimator.SEARCH_READS + burst.CHANNEL_TAPS * estimator.BRANCHES * 2 * estimator.OBSERVATIONS + estimator.NOISE_READS
TABLE_READS = 2 + burst.CHANNEL_TAPS * estimator.BRANCHES * 2 * estimator.OBSERVATIONS

# every training sequence once at the lowest and once at the highest offset
EDGE_OFFSETS = (-burst.OFFSET_RANGE, burst.OFFSET_RANGE)
FULL_SCALE_TAP = 6000

# the correlation search against the largest least-squares tap energy:
# random channels, the share of them that may choose another offset, and the
# least share of the best least-squares energy that such an offset must keep
RULE_CHANNELS = 200
RULE_SNR = (None, 30, 20, 12, 6)
RULE_DIFFERENT_LIMIT = 0.05
RULE_ENERGY_LIMIT = 0.99


def training_map():
    return [[(5 * carrier + 3 * timeslot + 1) % 8 for timeslot in range(tables.TIMESLOTS)] for carrier in range(tables.CARRIERS)]


def random_table(rng):
    """Any 32-bit content; a few words pin the coefficient extremes."""
    image = [rng.getrandbits(32) for _ in range(tables.TABLE_WORDS)]
    image[0] = 0x7FFF8000
    image[9] = 0x80008000
    image[17] = 0x7FFF7FFF
    return image


def extreme_table(rng):
    """Random content, except that sequence 5 has the coefficient extremes and every map entry selects it."""
    image = random_table(rng)
    first = tables.WORDS_PER_SEQUENCE * EXTREME_CODE
    for j in range(burst.CHANNEL_TAPS):
        for pair in range(tables.WORDS_PER_TAP):
            image[first + tables.WORDS_PER_TAP * j + pair] = 0x80008000 if j % 2 == 0 else 0x7FFF7FFF
    for carrier in range(tables.CARRIERS):
        image[tables.MAP_FIRST_WORD + carrier] = 0x55555555
    return image


def pack_words(lanes):
    return [channel.pack_sample(*values) for values in lanes]


def full_scale_words(rng):
    return pack_words([[rng.randint(-32768, 32767) for _ in range(4)] for _ in range(burst.SAMPLES_PER_BURST)])


def channel_words(seed, code, profile, offset, snr):
    generated = channel.generate(seed, code, profile, offset, snr)
    return intake.burst_words(generated["samples"])


def strong_channel_words(rng, code, offset, magnitude=1500):
    """Noiseless derotated samples through seven taps of equal power, so one offset holds all the energy."""
    signs = tables.training_signs(code)
    symbols = [cmath.exp(2j * math.pi * rng.randrange(8) / 8) for _ in range(burst.SYMBOLS_PER_BURST)]
    for index, sign in enumerate(signs):
        symbols[burst.TRAINING_FIRST + index] = sign
    taps = [magnitude * cmath.exp(2j * math.pi * rng.random()) for _ in range(burst.CHANNEL_TAPS)]
    lanes = []
    for k in range(burst.SAMPLES_PER_BURST):
        value = 0
        for j, tap in enumerate(taps):
            p = k - burst.GUARD_SAMPLES - offset - j
            if 0 <= p < burst.SYMBOLS_PER_BURST:
                value += tap * symbols[p]
        i = channel.quantize(value.real)
        q = channel.quantize(value.imag)
        lanes.append([i, q, -q, i])
    return pack_words(lanes), taps


def model_checks():
    """The estimator finds the offset of a channel that fills all seven taps, and the tie rule holds."""
    rng = random.Random(7)
    table = tables.table_image(training_map())
    problems = []
    for offset in range(-burst.OFFSET_RANGE, burst.OFFSET_RANGE + 1):
        code = (offset + 4) % 8
        words, taps = strong_channel_words(rng, code, offset)
        result = estimator.estimate(words, code, table)
        if result["offset"] != offset:
            problems.append("strong channel at offset %d found at %d" % (offset, result["offset"]))
        for j, tap in enumerate(taps):
            got = complex(*result["channel0"][j])
            if abs(got - tap) > 2:
                problems.append("offset %d tap %d: %s for %s" % (offset, j, got, tap))
        if result["noise"] != 0:
            problems.append("offset %d: noise %d without noise" % (offset, result["noise"]))

    constant = [channel.pack_sample(1000, -700, 300, 20)] * burst.SAMPLES_PER_BURST
    if estimator.estimate(constant, 3, table)["offset"] != -burst.OFFSET_RANGE:
        problems.append("equal energies do not give the lowest offset")
    return problems


def least_squares_rule_check():
    """Offsets and taps of the correlation search against the least-squares energy rule, standard tables."""
    rng = random.Random(17)
    table = tables.table_image(training_map())
    profiles = sorted(channel.PROFILES)
    problems = []
    different = 0
    lowest = 1.0
    for index in range(RULE_CHANNELS):
        code = rng.randrange(len(burst.TRAINING_SEQUENCES))
        offset = rng.randint(-burst.OFFSET_RANGE, burst.OFFSET_RANGE)
        snr = rng.choice(RULE_SNR)
        words = channel_words(3000 + index, code, profiles[index % len(profiles)], offset, snr)
        result = estimator.estimate(words, code, table)
        rule_offset = estimator.least_squares_offset(words, code, table)
        rule_channels = estimator.least_squares(estimator.observations(words, rule_offset), table, code)
        if result["offset"] == rule_offset:
            if [result["channel0"], result["channel1"]] != rule_channels:
                problems.append("channel %d: taps differ at the same offset" % index)
            continue
        different += 1
        chosen = estimator.energy([result["channel0"], result["channel1"]])
        share = chosen / max(1, estimator.energy(rule_channels))
        lowest = min(lowest, share)
        if share < RULE_ENERGY_LIMIT:
            problems.append("channel %d: offset %d keeps %.4f of the energy at %d" % (index, result["offset"], share, rule_offset))
    if different > RULE_DIFFERENT_LIMIT * RULE_CHANNELS:
        problems.append("%d of %d channels choose another offset than the least-squares rule" % (different, RULE_CHANNELS))
    summary = "least-squares rule: %d of %d channels choose another offset, keeping at least %.4f of its energy" % (different, RULE_CHANNELS, lowest)
    return problems, summary


def cases(rng):
    """(words, table index, carrier, timeslot, stalls, reset) of every burst; the first three run without stalls."""
    table = tables.table_image(training_map())
    plan = []
    for offset in (-4, 0, 4):
        plan.append(("urban", offset, 25, False))
    for profile, offset, snr in (
        ("hilly", -3, 20),
        ("rural", -2, 30),
        ("two_path", -1, 12),
        ("late_taps", 1, None),
        ("flat", 2, 6),
        ("urban", 3, 18),
    ):
        plan.append((profile, offset, snr, True))

    result = []
    for index, (profile, offset, snr, stalls) in enumerate(plan):
        carrier = rng.randrange(tables.CARRIERS)
        timeslot = rng.randrange(tables.TIMESLOTS)
        code = tables.training_code(table, carrier, timeslot)
        words = channel_words(100 + index, code, profile, offset, snr)
        result.append((words, 0, carrier, timeslot, stalls, index in RESET_BURSTS))

    def anywhere():
        return rng.randrange(tables.CARRIERS), rng.randrange(tables.TIMESLOTS)

    result.append(([channel.pack_sample(1000, -700, 300, 20)] * burst.SAMPLES_PER_BURST, 0, *anywhere(), True, False))
    result.append(([0] * burst.SAMPLES_PER_BURST, 0, *anywhere(), True, False))
    result.append((full_scale_words(rng), 0, *anywhere(), True, False))
    result.append((full_scale_words(rng), RANDOM_TABLE, *anywhere(), True, False))
    result.append((channel_words(200, rng.randrange(8), "urban", -2, 20), RANDOM_TABLE, *anywhere(), True, False))
    result.append((full_scale_words(rng), RANDOM_TABLE, *anywhere(), True, False))

    # channels that drive the samples to full scale, with every training
    # sequence at both ends of the offset range
    for code in range(len(burst.TRAINING_SEQUENCES)):
        carrier, timeslot = next((c, t) for c in range(tables.CARRIERS) for t in range(tables.TIMESLOTS) if tables.training_code(table, c, t) == code)
        for offset in EDGE_OFFSETS:
            words, _ = strong_channel_words(rng, code, offset, FULL_SCALE_TAP)
            result.append((words, 0, carrier, timeslot, True, False))

    # 16 products of -32768 and -32768 make 2^34, the largest sum
    result.append(([channel.pack_sample(-32768, -32768, -32768, -32768)] * burst.SAMPLES_PER_BURST, EXTREME_TABLE, *anywhere(), True, False))
    result.append(([channel.pack_sample(32767, -32768, 32767, 32767)] * burst.SAMPLES_PER_BURST, EXTREME_TABLE, *anywhere(), True, False))
    return result


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def expected_word(result):
    word = 0
    for j, (i, q) in enumerate(result["channel0"]):
        word |= (signed_field(i, 16) | (signed_field(q, 16) << 16)) << (32 * j)
    for j, (i, q) in enumerate(result["channel1"]):
        word |= (signed_field(i, 16) | (signed_field(q, 16) << 16)) << (224 + 32 * j)
    word |= result["noise"] << 448
    word |= result["training"] << 464
    word |= signed_field(result["offset"], 4) << 490
    return word


def largest_residual(words, result, table, code):
    received = estimator.observations(words, result["offset"])
    channels = [result["channel0"], result["channel1"]]
    training = tables.training_bits(table, code)
    largest = 0
    for branch in range(estimator.BRANCHES):
        for m in range(estimator.OBSERVATIONS):
            error = complex(*received[branch][m])
            for j in range(burst.CHANNEL_TAPS):
                symbol = estimator.training_symbol(training, estimator.FIRST_OBSERVATION + m - j)
                error -= symbol * complex(*channels[branch][j])
            largest = max(largest, abs(error.real), abs(error.imag))
    return largest


def write_vectors(directory, rng, corrupt):
    images = [tables.table_image(training_map()), random_table(rng), extreme_table(rng)]
    bursts = cases(rng)
    samples = []
    info = []
    expected = []
    extremes = {"saturated tap": 0, "clipped residual": 0, "lowest offset": 0, "highest offset": 0}
    slot = rng.randrange(SLOTS)
    for words, table_index, carrier, timeslot, stalls, reset in bursts:
        # consecutive bursts never share a slot, as with the intake
        slot = (slot + 1 + rng.randrange(SLOTS - 1)) % SLOTS
        image = images[table_index]
        code = tables.training_code(image, carrier, timeslot)
        result = estimator.estimate(words, code, image)
        samples.extend(words + [rng.getrandbits(64) for _ in range(SLOT_WORDS - len(words))])
        info.append(table_index | (slot << 2) | (carrier << 5) | (timeslot << 10) | (int(stalls) << 13) | (int(reset) << 14))
        expected.append(expected_word(result))
        taps = result["channel0"] + result["channel1"]
        extremes["saturated tap"] += sum(value in (-32768, 32767) for tap in taps for value in tap)
        extremes["clipped residual"] += largest_residual(words, result, image, code) > 32767
        extremes["lowest offset"] += result["offset"] == -burst.OFFSET_RANGE
        extremes["highest offset"] += result["offset"] == burst.OFFSET_RANGE

    # the cases must keep reaching every limit of the datapath
    for name, count in extremes.items():
        if count == 0:
            raise SystemExit("FAIL no case reaches %s" % name)
    if corrupt:
        expected[len(expected) // 2] ^= 1 << 448

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "tables.hex"), "w") as handle:
        handle.writelines("%08x\n" % word for image in images for word in image)
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.writelines("%016x\n" % word for word in samples)
    with open(os.path.join(directory, "info.hex"), "w") as handle:
        handle.writelines("%08x\n" % word for word in info)
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.writelines("%0128x\n" % word for word in expected)
    return len(bursts)


def compile_bench():
    cells = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    library = os.path.join(cells, "sg13g2_stdcell.v")
    if not os.path.exists(library):
        raise SystemExit("FAIL no cell library at %s" % library)
    if shutil.which("iverilog") is None:
        raise SystemExit("FAIL iverilog not found")

    # Icarus rejects parts of the kit's cell library, so only the clock gate cell is taken
    os.makedirs(BUILD, exist_ok=True)
    gate = os.path.join(BUILD, "sg13g2_slgcp_1.v")
    with open(library) as handle:
        text = handle.read()
    start = text.find("module sg13g2_slgcp_1 ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        raise SystemExit("FAIL no sg13g2_slgcp_1 in %s" % library)
    with open(gate, "w") as handle:
        handle.write("`timescale 1ns/10ps\n" + text[start:end] + "endmodule\n")

    binary = os.path.join(BUILD, "estimator_tb.vvp")
    command = ["iverilog", "-g2012", "-s", "estimator_tb", "-o", binary]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    command += [gate, os.path.join(cells, "sg13g2_udp.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL compile")
    return binary


def run(binary, directory, bursts, seed, extra_reads=0):
    command = [
        "vvp", "-n", binary,
        "+vectors=" + directory,
        "+bursts=%d" % bursts,
        "+seed=%d" % seed,
        "+latency=%d" % LATENCY,
        "+period=%d" % CYCLES,
        "+buffer_reads=%d" % (BUFFER_READS + extra_reads),
        "+table_reads=%d" % TABLE_READS,
    ]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return "FAIL", ["simulation timed out"]
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line in ("PASS", "FAIL")), "FAIL")
    return verdict, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=2)
    arguments = parser.parse_args()

    problems = model_checks()
    rule_problems, rule_summary = least_squares_rule_check()
    problems += rule_problems
    for problem in problems:
        print("MISS model:", problem)
    print(rule_summary)

    binary = compile_bench()
    failed = len(problems) > 0
    for seed in range(1, arguments.seeds + 1):
        directory = os.path.join(BUILD, "seed%d" % seed)
        bursts = write_vectors(directory, random.Random(seed), corrupt=False)
        verdict, lines = run(binary, directory, bursts, seed)
        for line in lines:
            if line.startswith(("MISS", "bursts")):
                print(line)
        print("seed %d: %s" % (seed, verdict))
        failed |= verdict != "PASS"

    # one corrupted expectation and a read count off by one must be caught
    directory = os.path.join(BUILD, "corrupt")
    bursts = write_vectors(directory, random.Random(1), corrupt=True)
    verdict, lines = run(binary, directory, bursts, 1, extra_reads=1)
    misses = [line for line in lines if line.startswith("MISS")]
    caught = verdict == "FAIL" and any("noise" in line for line in misses) and any("reads" in line for line in misses)
    print("corrupted expectation: %s" % ("caught" if caught else "NOT caught"))
    failed |= not caught

    print("estimator cycles per burst %d, latency %d" % (CYCLES, LATENCY))
    print("reads per burst without stalls: %d buffer, %d table" % (BUFFER_READS, TABLE_READS))
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
