#!/usr/bin/env python3
"""usage: python3 tests/unit/prefilter/run.py [--out DIR] [--seed N] [--corrupt]"""

import argparse
import math
import os
import re
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import burst, channel, intake, prefilter, schedule, tables  # noqa: E402

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SOURCES = ["rtl/prefilter_design.sv", "rtl/prefilter.sv", "rtl/fraction_divider.sv", "rtl/clock_gate.sv"]
WRITES_PER_BURST = 15 + 2 * prefilter.POSITIONS + 1

# name, read grant, write grant, frame grant, estimate gap, release delay,
# one burst at a time, reset cycle (0 for none), first burst after the reset
RUNS = (
    ("serial", 100, 100, 100, 0, 0, 1, 0, 0),
    ("back_to_back", 100, 100, 100, 0, 0, 0, 0, 0),
    ("stall", 55, 45, 20, 400, 1500, 0, 0, 0),
    ("reset_in_design", 70, 60, 50, 0, 300, 0, 400, 1),
    ("reset_in_header", 100, 100, 100, 0, 0, 0, 913, 2),
    ("reset_in_filter", 80, 70, 50, 0, 200, 0, 2600, 3),
)


# schedule of prefilter_design: operands, products, their sum, accumulators,
# shift and limit, then write back
DRAIN = 6
ACCUMULATED = 4
DIVISION = 2 * (1 + 18)
SCALE = 57


def sum_cycles(first, last):
    """Issue cycles of the terms first..last of a complex sum, two each, the a[0] term included."""
    return 2 * (last - first + 1)


def design_cycles():
    """Cycles of prefilter_design from taking an estimate to both records, when no record waits."""
    taps = burst.CHANNEL_TAPS
    lags = sum(2 * 2 * (taps - lag) for lag in range(1, taps))
    common = 1 + 2 * taps + DRAIN + 2 + lags + DRAIN

    recursion = 0
    for order in range(1, prefilter.ORDER + 1):
        numerator = sum_cycles(max(0, order - (taps - 1)), order - 1)
        update = 4 * (order - 1)
        settle = 1 if order == 1 else DRAIN
        recursion += numerator + ACCUMULATED + DIVISION + update + settle + min(order, taps - 1) + 1

    channel_pass = sum(sum_cycles(0, taps - 1 - tap) for tap in range(taps))
    energy = DRAIN + channel_pass + DRAIN + taps
    shifts = DRAIN + 1

    filters = 0
    for tap in range(prefilter.FILTER_TAPS):
        filters += sum_cycles(max(0, tap - (taps - 1)), min(prefilter.ORDER, tap))
    coefficient_energy = 2 * prefilter.FILTER_TAPS
    half = 1 + 2 * filters + DRAIN + coefficient_energy + DRAIN + 1
    right = common + recursion + energy + shifts + half + max(SCALE, channel_pass + DRAIN)
    left = 1 + half + SCALE
    return right + left


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def pack_taps(taps):
    word = 0
    for index, (i, q) in enumerate(taps):
        word |= (to_field(q, 16) << 16 | to_field(i, 16)) << (32 * index)
    return word


def estimate_word(estimate, slot):
    word = pack_taps(estimate["channel0"])
    word |= pack_taps(estimate["channel1"]) << 224
    word |= estimate["noise"] << 448
    word |= estimate["training"] << 464
    word |= to_field(estimate["offset"], 4) << 490
    word |= estimate["carrier"] << 494
    word |= estimate["timeslot"] << 499
    word |= slot << 505
    return word


def channel_estimate(generated, snr_db, rng):
    """Taps as the estimator would see them after derotation, from the generator's own channel."""
    noise_power = 0.0 if snr_db is None else 10 ** (-snr_db / 10)
    lag = np.arange(burst.CHANNEL_TAPS)
    taps = generated["taps"] * channel.SAMPLE_RMS / math.sqrt(1 + noise_power)
    taps = taps * np.exp(-1j * burst.ROTATION_STEP * (generated["offset"] + lag))
    branches = [[(int(round(v.real)), int(round(v.imag))) for v in taps[b]] for b in range(2)]
    noise = int(noise_power * channel.SAMPLE_RMS ** 2 / (1 + noise_power)) >> 8
    return {
        "channel0": branches[0],
        "channel1": branches[1],
        "noise": min(noise, 0xFFFF),
        "offset": generated["offset"],
        "training": int(rng.integers(0, 1 << 26)),
        "carrier": int(rng.integers(0, 32)),
        "timeslot": int(rng.integers(0, 8)),
    }


def random_taps(rng, limit):
    return [(int(rng.integers(-limit, limit + 1)), int(rng.integers(-limit, limit + 1))) for _ in range(burst.CHANNEL_TAPS)]


def late_taps(rng, amplitude):
    profile = (0.1, 0.3, 0.6, 1.0, 0.0, 0.0, 0.0)
    taps = []
    for weight in profile:
        phase = np.exp(2j * math.pi * rng.random())
        value = weight * amplitude * phase
        taps.append((int(round(value.real)), int(round(value.imag))))
    return taps


def cases(seed):
    """Estimates and sample words: generated bursts, then corner cases."""
    rng = np.random.default_rng(seed)
    result = []
    profiles = ("urban", "hilly", "late_taps", "two_path", "rural", "flat")
    for number, profile in enumerate(profiles):
        snr = (None, 30.0, 20.0, 12.0)[number % 4]
        generated = channel.generate(seed * 100 + number, number % 8, profile, (-3, -1, 0, 2, 3, 1)[number], snr)
        estimate = channel_estimate(generated, snr, rng)
        result.append((estimate, intake.burst_words(generated["samples"])))

    def extra(taps0, taps1, noise, offset, words):
        estimate = {
            "channel0": taps0,
            "channel1": taps1,
            "noise": noise,
            "offset": offset,
            "training": int(rng.integers(0, 1 << 26)),
            "carrier": int(rng.integers(0, 32)),
            "timeslot": int(rng.integers(0, 8)),
        }
        result.append((estimate, words))

    def random_words(limit):
        return [int(sum((int(rng.integers(-limit, limit)) & 0xFFFF) << (16 * lane) for lane in range(4))) for _ in range(burst.SAMPLES_PER_BURST)]

    full = random_words(32768)
    extra(late_taps(rng, 3000), late_taps(rng, 2500), 40, 4, random_words(6000))
    extra(late_taps(rng, 3000), late_taps(rng, 2500), 3000, -4, random_words(6000))
    extra(random_taps(rng, 32767), random_taps(rng, 32767), 0xFFFF, 4, full)
    extra([(-32768, -32768)] * 7, [(32767, -32768)] * 7, 0, -4, full)
    extra([(0, 0)] * 7, [(0, 0)] * 7, 0, 0, full)
    extra([(0, 0)] * 7, [(0, 0)] * 7, 500, 1, full)
    extra(random_taps(rng, 3), random_taps(rng, 3), 0, -2, random_words(40))
    extra([(2048, 0)] + [(0, 0)] * 6, [(0, 0)] * 7, 0, 0, full)
    extra(random_taps(rng, 2000), random_taps(rng, 2000), 0xFFFF, 2, random_words(8000))
    extra(late_taps(rng, 12000), late_taps(rng, 9000), 1, -3, full)

    # input extremes: full-scale taps of every sign pattern, single taps at
    # the corners, the smallest and largest noise, and every training sequence
    corners = ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767))
    for number, corner in enumerate(corners):
        extra([corner] * 7, [corners[(number + 1) % 4]] * 7, (0, 0xFFFF)[number % 2], 4 - 2 * number, full)
    for tap in range(burst.CHANNEL_TAPS):
        taps0 = [(0, 0)] * burst.CHANNEL_TAPS
        taps1 = [(0, 0)] * burst.CHANNEL_TAPS
        taps0[tap] = corners[tap % 4]
        taps1[burst.CHANNEL_TAPS - 1 - tap] = corners[(tap + 2) % 4]
        extra(taps0, taps1, (0, 1, 0xFFFF)[tap % 3], tap - 3, full)
    extra(random_taps(rng, 32767), random_taps(rng, 32767), 0, -1, full)
    extra(random_taps(rng, 32767), random_taps(rng, 32767), 1, 3, full)
    extra([(1, 0)] + [(0, 0)] * 6, [(0, 0)] * 7, 0xFFFF, 0, random_words(4))
    extra([(-1, -1)] * 7, [(1, -1)] * 7, 0, -4, random_words(2))
    extra(late_taps(rng, 32000), late_taps(rng, 32000), 0, 2, full)
    extra(late_taps(rng, 32000), late_taps(rng, 32000), 0xFFFF, -2, full)
    # a coefficient at each limit and a scale of zero
    extra([(0, 0), (0, 0), (-1656, 32725), (0, 0), (0, 0), (0, 0), (0, 0)], [(1, -5), (-4, -4), (0, -5), (4, -3), (-4, 3), (4, 3), (-3, 4)], 0, 1, full)
    extra([(-1512, 32732)] + [(0, 0)] * 6, [(0, -100), (0, 100), (100, 0), (-100, 0), (0, -100), (-100, 0), (0, 100)], 0, -1, full)
    extra([(100, 0), (89, 45), (59, 80), (17, 99), (-29, 96), (-69, 72), (-94, 33)], [(0, 0)] * 7, 0xFFFF, 0, full)
    first = len(result)
    for code in range(len(burst.TRAINING_SEQUENCES)):
        extra(random_taps(rng, 4000), random_taps(rng, 4000), int(rng.integers(0, 1 << 16)), int(rng.integers(-4, 5)), random_words(9000))
        result[-1][0]["training"] = tables.training_word(code)
    assert len(result) - first == len(burst.TRAINING_SEQUENCES)
    return result


def write_vectors(directory, chosen):
    with open(os.path.join(directory, "estimates.hex"), "w") as handle:
        for number, (estimate, _) in enumerate(chosen):
            handle.write("%0128x\n" % estimate_word(estimate, number % 6))
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for _, words in chosen:
            for word in words:
                handle.write("%016x\n" % word)


def compile_bench(directory):
    if not os.path.isdir(CELLS):
        raise SystemExit("FAIL no cell models in %s" % CELLS)
    cell = os.path.join(directory, "sg13g2_slgcp_1.v")
    with open(os.path.join(CELLS, "sg13g2_stdcell.v")) as library, open(cell, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        copying = False
        for line in library:
            if line.startswith("module sg13g2_slgcp_1 "):
                copying = True
            if copying:
                handle.write(line)
                if line.startswith("endmodule"):
                    break
    command = ["iverilog", "-g2012", "-s", "prefilter_tb", "-o", os.path.join(directory, "prefilter_tb.vvp"),
               os.path.join(ROOT, "tests", "unit", "prefilter", "prefilter_tb.sv")]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    command += [cell, os.path.join(CELLS, "sg13g2_udp.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("FAIL compile")


def simulate(directory, name, settings, bursts, seed):
    read_grant, write_grant, frame_grant, gap, delay, serial, reset_at, restart = settings
    command = ["vvp", "-n", os.path.join(directory, "prefilter_tb.vvp"),
               "+bursts=%d" % bursts, "+read_grant=%d" % read_grant, "+write_grant=%d" % write_grant,
               "+frame_grant=%d" % frame_grant, "+estimate_gap=%d" % gap, "+release_delay=%d" % delay,
               "+serial=%d" % serial, "+reset_at=%d" % reset_at, "+restart=%d" % restart,
               "+seed=%d" % seed, "+vectors=%s" % directory]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    with open(os.path.join(directory, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout.splitlines()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def record_fields(coefficients_hex, channel_hex):
    coefficients = int(coefficients_hex, 16)
    channel_word = int(channel_hex, 16)
    taps = []
    for branch in range(2):
        row = []
        for index in range(prefilter.FILTER_TAPS):
            entry = coefficients >> (16 * (prefilter.FILTER_TAPS * branch + index))
            row.append((signed(entry, 8), signed(entry >> 8, 8)))
        taps.append(row)
    channel_taps = []
    for index in range(burst.CHANNEL_TAPS):
        entry = channel_word >> (28 * index)
        channel_taps.append((signed(entry, 14), signed(entry >> 14, 14)))
    return taps, channel_taps


def check(lines, chosen, designs, name, first):
    misses = []
    events = {"ACCEPT": [], "RECORD": [], "TAKE": [], "WRITE": [], "FRAME": [], "RELEASE": [], "START": []}
    end = None
    for line in lines:
        head = line.split(" ", 1)[0]
        if head == "RESET":
            for kind in events:
                events[kind] = []
        elif head in events:
            events[head].append(line.split()[1:])
        elif head == "ERROR":
            misses.append(line)
        elif head == "END":
            end = line.split()
    if end is None:
        misses.append("no END line")
    elif end[2] != "0":
        misses.append("bench reported %s errors" % end[2])
    numbers = list(range(first, len(chosen)))
    chosen = chosen[first:]
    designs = designs[first:]
    bursts = len(chosen)

    if len(events["RECORD"]) != 2 * bursts:
        misses.append("%d records for %d bursts" % (len(events["RECORD"]), bursts))
    for count, record in enumerate(events["RECORD"][:2 * bursts]):
        number, half = divmod(count, 2)
        expected = designs[number]["halves"][half]
        taps, channel_taps = record_fields(record[4], record[5])
        if int(record[1]) != half:
            misses.append("burst %d record %d has half %s" % (number, count, record[1]))
        if int(record[2]) != expected["shift"]:
            misses.append("burst %d half %d shift %s, model %d" % (number, half, record[2], expected["shift"]))
        if int(record[3]) != expected["scale"]:
            misses.append("burst %d half %d scale %s, model %d" % (number, half, record[3], expected["scale"]))
        if taps != expected["coefficients"]:
            misses.append("burst %d half %d coefficients differ" % (number, half))
        if channel_taps != designs[number]["channel"]:
            misses.append("burst %d half %d channel %s, model %s" % (number, half, channel_taps, designs[number]["channel"]))

    writes = events["WRITE"]
    if len(writes) != WRITES_PER_BURST * bursts:
        misses.append("%d combined writes, expected %d" % (len(writes), WRITES_PER_BURST * bursts))
    frames = events["FRAME"]
    for number in range(min(bursts, len(writes) // WRITES_PER_BURST)):
        block = writes[number * WRITES_PER_BURST:(number + 1) * WRITES_PER_BURST]
        slot = int(block[0][1]) // prefilter.SLOT_WORDS
        expected = prefilter.combined_writes(chosen[number][1], chosen[number][0], designs[number])
        seen = [(int(address) - prefilter.SLOT_WORDS * slot, int(data, 16)) for _, address, data in block]
        wrong = [(index, got, want) for index, (got, want) in enumerate(zip(seen, expected)) if got != want]
        if wrong:
            misses.append("burst %d: %d of %d combined writes differ, first %s" % (number, len(wrong), len(expected), wrong[0]))
        if number < len(frames):
            frame = [int(field) for field in frames[number][1:]]
            want = [slot, chosen[number][0]["carrier"], chosen[number][0]["timeslot"]]
            if frame != want:
                misses.append("burst %d frame %s, expected %s" % (number, frame, want))
            if int(frames[number][0]) < int(block[-1][0]):
                misses.append("burst %d frame before its last write" % number)
    if len(frames) != bursts:
        misses.append("%d frames for %d bursts" % (len(frames), bursts))

    releases = [int(release[1]) for release in events["RELEASE"]]
    if releases != [number % 6 for number in numbers]:
        misses.append("buffer slot releases %s" % releases)

    figures = {}
    accepts = [int(accept[0]) for accept in events["ACCEPT"]]
    records = [int(record[0]) for record in events["RECORD"]]
    takes = [int(take[0]) for take in events["TAKE"]]
    starts = [int(start[0]) for start in events["START"]]
    frame_cycles = [int(frame[0]) for frame in frames]
    if name == "serial":
        figures["design"] = sorted(set((records[2 * n] - accepts[n]) + (records[2 * n + 1] - takes[2 * n]) for n in range(min(len(accepts), len(records) // 2))))
        figures["filter"] = sorted(set(frame - start for start, frame in zip(starts, frame_cycles)))
    if name == "serial":
        reads = [int(line.split()[1]) for line in lines if line.startswith("READS")]
        expected_reads = sum(prefilter.filter_reads(estimate["offset"]) for estimate, _ in chosen)
        if reads != [expected_reads]:
            misses.append("%s buffer reads, model %d" % (reads, expected_reads))
        figures["reads"] = expected_reads / bursts
    if name == "back_to_back" and len(frame_cycles) > 2:
        figures["period"] = max(later - earlier for earlier, later in zip(frame_cycles[1:], frame_cycles[2:]))
    return misses, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "prefilter"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected value, so that the comparison must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    chosen = cases(arguments.seed)
    designs = [prefilter.design(estimate) for estimate, _ in chosen]
    if arguments.corrupt:
        designs[3]["halves"][1]["coefficients"][1][5] = (designs[3]["halves"][1]["coefficients"][1][5][0] ^ 1, 0)
    write_vectors(arguments.out, chosen)
    compile_bench(arguments.out)

    held, worst = prefilter.minimum_phase_check()
    print("strong later taps: g[0] share %.3f, precursor %.1f dB, header mismatch %.1f dB: %s" % (
        worst["first_tap"], worst["precursor_db"], worst["mismatch_db"], "PASS" if held else "FAIL"))
    failed = not held
    for name, *settings in RUNS:
        lines = simulate(arguments.out, name, settings, len(chosen), arguments.seed)
        misses, figures = check(lines, chosen, designs, name, settings[-1])
        for miss in misses[:20]:
            print("MISS %s: %s" % (name, miss))
        if name == "serial":
            measured = figures.get("design")
            filter_cycles = figures.get("filter")
            print("cycles a burst: design %s (schedule %d, stage limit %d), prefilter %s (model %d); %.1f buffer reads a burst" % (
                measured, design_cycles(), schedule.STAGE_LIMIT, filter_cycles, prefilter.filter_cycles(), figures.get("reads", 0)))
            if measured != [design_cycles()] or filter_cycles != [prefilter.filter_cycles()]:
                misses.append("cycle counts")
                print("MISS %s: cycle counts" % name)
            if not measured or max(measured) > schedule.STAGE_LIMIT:
                misses.append("design over the stage limit")
                print("MISS %s: design over the stage limit" % name)
        if "period" in figures:
            print("longest interval between frames, back to back: %d cycles" % figures["period"])
        end = [line for line in lines if line.startswith("END")]
        print("%s: %d bursts, %s, %s" % (name, len(chosen), end[0] if end else "no END", "PASS" if not misses else "FAIL"))
        failed |= bool(misses)

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
