#!/usr/bin/env python3
"""usage: python3 tests/unit/prefilter/run_extremes.py [--out DIR] [--seed N] [--corrupt]"""

import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from run import CELLS, ROOT, to_field  # noqa: E402
from model import burst, prefilter  # noqa: E402

SOURCES = ["rtl/prefilter.sv", "rtl/clock_gate.sv"]
WRITES_PER_BURST = 15 + 2 * prefilter.POSITIONS + 1
LIMIT = (1 << (prefilter.COEFFICIENT_BITS - 1)) - 1
SUM_BOUND = 2 * prefilter.FILTER_TAPS * 2 * LIMIT * 32768

# name, read grant, write grant, frame grant, release delay, one burst at a time
RUNS = (
    ("serial", 100, 100, 100, 0, 1),
    ("stall", 60, 50, 30, 800, 0),
)


def full_scale(rng):
    """A sample part drawn from the two extremes and the whole range."""
    choice = rng.integers(0, 3)
    if choice == 0:
        return -32768
    if choice == 1:
        return 32767
    return int(rng.integers(-32768, 32768))


def constant_burst(value):
    return [[value, value] for _ in range(burst.SAMPLES_PER_BURST)]


def sparse_burst(rng, values):
    """Zeros with a few samples set to values near the limit of y."""
    words = [[(0, 0), (0, 0)] for _ in range(burst.SAMPLES_PER_BURST)]
    for index in rng.choice(burst.SAMPLES_PER_BURST, size=24, replace=False):
        branch = int(rng.integers(0, 2))
        words[index][branch] = (int(rng.choice(values)), int(rng.choice(values)))
    return words


def case(number, shift, rng):
    """Coefficients of both halves and the samples of one burst."""
    pattern = number % 6
    unit = [[(1, 0)] * prefilter.FILTER_TAPS for _ in range(2)]
    if pattern == 0:
        # every product at its largest real part
        halves = [[[(-LIMIT, LIMIT)] * prefilter.FILTER_TAPS for _ in range(2)] for _ in range(2)]
        samples = constant_burst((-32768, -32768))
    elif pattern == 1:
        # every product at its largest imaginary part, the other half at the smallest real part
        halves = [[[(-LIMIT, -LIMIT)] * prefilter.FILTER_TAPS for _ in range(2)], [[(LIMIT, -LIMIT)] * prefilter.FILTER_TAPS for _ in range(2)]]
        samples = constant_burst((-32768, -32768))
    elif pattern == 2:
        halves = [[[(int(rng.choice([-LIMIT, LIMIT])), int(rng.choice([-LIMIT, LIMIT]))) for _ in range(prefilter.FILTER_TAPS)] for _ in range(2)] for _ in range(2)]
        samples = [[(full_scale(rng), full_scale(rng)) for _ in range(2)] for _ in range(burst.SAMPLES_PER_BURST)]
    elif pattern == 3:
        halves = [[[(int(rng.integers(-LIMIT, LIMIT + 1)), int(rng.integers(-LIMIT, LIMIT + 1))) for _ in range(prefilter.FILTER_TAPS)] for _ in range(2)] for _ in range(2)]
        samples = [[(full_scale(rng), full_scale(rng)) for _ in range(2)] for _ in range(burst.SAMPLES_PER_BURST)]
    elif pattern == 4:
        # small sums, which left shifts must not limit
        halves = [[[(int(rng.integers(-1, 2)), int(rng.integers(-1, 2))) for _ in range(prefilter.FILTER_TAPS)] for _ in range(2)] for _ in range(2)]
        samples = [[(int(rng.integers(-2, 3)), int(rng.integers(-2, 3))) for _ in range(2)] for _ in range(burst.SAMPLES_PER_BURST)]
    else:
        # lone samples whose sums sit on either side of the limits of y
        edge = 8192 << max(shift, 0) >> max(-shift, 0)
        values = [edge + step for step in (-2, -1, 0, 1)] + [-edge + step for step in (-2, -1, 0, 1)]
        values = [max(-32768, min(32767, value)) for value in values]
        halves = [unit, [[(1, 0)] * prefilter.FILTER_TAPS, [(0, 1)] * prefilter.FILTER_TAPS]]
        samples = sparse_burst(rng, values)
    words = []
    for branches in samples:
        word = 0
        for branch, (i, q) in enumerate(branches):
            word |= (to_field(q, 16) << 16 | to_field(i, 16)) << (32 * branch)
        words.append(word)
    return halves, words


def cases(seed):
    rng = np.random.default_rng(seed)
    result = []
    shifts = list(range(prefilter.SHIFT_LOW, prefilter.SHIFT_HIGH + 1))
    shifts += [0, 1, 30]
    for number, shift in enumerate(shifts):
        halves, words = case(number, shift, rng)
        channel = [(int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(burst.CHANNEL_TAPS)]
        record = {
            "channel": channel,
            "training": int(rng.integers(0, 1 << 26)),
            "halves": tuple({"coefficients": halves[half], "shift": shift, "scale": int(rng.integers(0, 1 << 16))} for half in range(2)),
        }
        estimate = {
            "offset": (-4, -3, 0, 2, 4)[number % 5],
            "carrier": int(rng.integers(0, 32)),
            "timeslot": int(rng.integers(0, 8)),
        }
        result.append((estimate, record, words))
    return result


def coefficient_word(taps):
    word = 0
    for branch in range(2):
        for index, (i, q) in enumerate(taps[branch]):
            word |= (to_field(q, 8) << 8 | to_field(i, 8)) << (16 * (prefilter.FILTER_TAPS * branch + index))
    return word


def write_vectors(directory, chosen):
    with open(os.path.join(directory, "coefficients.hex"), "w") as handle:
        for _, record, _ in chosen:
            for half in record["halves"]:
                handle.write("%096x\n" % coefficient_word(half["coefficients"]))
    with open(os.path.join(directory, "fields.hex"), "w") as handle:
        for number, (estimate, record, _) in enumerate(chosen):
            right, left = record["halves"]
            channel = 0
            for index, (i, q) in enumerate(record["channel"]):
                channel |= (to_field(q, 14) << 14 | to_field(i, 14)) << (28 * index)
            word = channel
            word |= to_field(right["shift"], 6) << 196
            word |= right["scale"] << 202
            word |= left["scale"] << 218
            word |= record["training"] << 234
            word |= (number % 6) << 260
            word |= estimate["carrier"] << 263
            word |= estimate["timeslot"] << 268
            word |= to_field(estimate["offset"], 4) << 271
            handle.write("%080x\n" % word)
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        for _, _, words in chosen:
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
    command = ["iverilog", "-g2012", "-s", "prefilter_extremes_tb", "-o", os.path.join(directory, "prefilter_extremes_tb.vvp"),
               os.path.join(ROOT, "tests", "unit", "prefilter", "prefilter_extremes_tb.sv")]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    command += [cell, os.path.join(CELLS, "sg13g2_udp.v")]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit("FAIL compile")


def simulate(directory, name, settings, bursts, seed):
    read_grant, write_grant, frame_grant, delay, serial = settings
    command = ["vvp", "-n", os.path.join(directory, "prefilter_extremes_tb.vvp"),
               "+bursts=%d" % bursts, "+read_grant=%d" % read_grant, "+write_grant=%d" % write_grant,
               "+frame_grant=%d" % frame_grant, "+release_delay=%d" % delay, "+serial=%d" % serial,
               "+seed=%d" % seed, "+vectors=%s" % directory]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    with open(os.path.join(directory, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.stdout.splitlines()


def check(lines, chosen, expected, name):
    misses = []
    events = {"WRITE": [], "FRAME": [], "RELEASE": [], "START": []}
    end = None
    for line in lines:
        head = line.split(" ", 1)[0]
        if head in events:
            events[head].append(line.split()[1:])
        elif head == "ERROR":
            misses.append(line)
        elif head == "END":
            end = line.split()
    if end is None:
        misses.append("no END line")
    elif end[2] != "0":
        misses.append("bench reported %s errors" % end[2])

    bursts = len(chosen)
    writes = events["WRITE"]
    frames = events["FRAME"]
    if len(writes) != WRITES_PER_BURST * bursts:
        misses.append("%d combined writes, expected %d" % (len(writes), WRITES_PER_BURST * bursts))
    for number in range(min(bursts, len(writes) // WRITES_PER_BURST)):
        block = writes[number * WRITES_PER_BURST:(number + 1) * WRITES_PER_BURST]
        slot = int(block[0][1]) // prefilter.SLOT_WORDS
        seen = [(int(address) - prefilter.SLOT_WORDS * slot, int(data, 16)) for _, address, data in block]
        wrong = [(index, got, want) for index, (got, want) in enumerate(zip(seen, expected[number])) if got != want]
        if wrong:
            misses.append("burst %d (T = %d): %d of %d combined writes differ, first %s" % (
                number, chosen[number][1]["halves"][0]["shift"], len(wrong), len(seen), wrong[0]))
        if number < len(frames):
            frame = [int(field) for field in frames[number][1:]]
            want = [slot, chosen[number][0]["carrier"], chosen[number][0]["timeslot"]]
            if frame != want:
                misses.append("burst %d frame %s, expected %s" % (number, frame, want))
    if len(frames) != bursts:
        misses.append("%d frames for %d bursts" % (len(frames), bursts))
    releases = [int(release[1]) for release in events["RELEASE"]]
    if releases != [number % 6 for number in range(bursts)]:
        misses.append("buffer slot releases %s" % releases)
    if name == "serial":
        spans = sorted(set(int(frame[0]) - int(start[0]) for start, frame in zip(events["START"], frames)))
        if spans != [prefilter.filter_cycles()]:
            misses.append("cycles a burst %s, model %d" % (spans, prefilter.filter_cycles()))
    return misses


def largest_sum(record, words, offset):
    """Largest part of a window sum before rounding, over both halves."""
    largest = 0
    for half in range(2):
        taps = record["halves"][half]["coefficients"]
        for position in range(prefilter.FIRST_POSITION, prefilter.LAST_POSITION + 1):
            total = (0, 0)
            for index, sample in enumerate(prefilter.window(half, position, offset)):
                samples = prefilter.buffer_sample(words, sample)
                for branch in range(2):
                    total = prefilter.add(total, prefilter.multiply(taps[branch][index], samples[branch]))
            largest = max(largest, abs(total[0]), abs(total[1]))
    return largest


def to_signed(value):
    return value - 0x10000 if value & 0x8000 else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit", "prefilter_extremes"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="spoil one expected value, so that the comparison must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    chosen = cases(arguments.seed)
    expected = []
    for estimate, record, words in chosen:
        expected.append(prefilter.combined_writes(words, estimate, record))
    if arguments.corrupt:
        address, data = expected[5][40]
        expected[5][40] = (address, data ^ 1)
    write_vectors(arguments.out, chosen)
    compile_bench(arguments.out)

    limited = sum(1 for writes in expected for address, data in writes[16:] if address >= prefilter.RIGHT_FIRST_WORD and 8191 in (abs(to_signed(data & 0xFFFF)), abs(to_signed(data >> 16))))
    largest = max(largest_sum(record, words, estimate["offset"]) for estimate, record, words in chosen)
    print("%d bursts, output shifts %d to %d, %d outputs at the limit, largest |sum| %d of %d" % (
        len(chosen), min(r["halves"][0]["shift"] for _, r, _ in chosen), max(r["halves"][0]["shift"] for _, r, _ in chosen), limited, largest, SUM_BOUND))
    failed = limited == 0 or largest != SUM_BOUND
    if failed:
        print("MISS the cases do not reach the limits")
    for name, *settings in RUNS:
        lines = simulate(arguments.out, name, settings, len(chosen), arguments.seed)
        misses = check(lines, chosen, expected, name)
        for miss in misses[:20]:
            print("MISS %s: %s" % (name, miss))
        end = [line for line in lines if line.startswith("END")]
        print("%s: %d bursts, %s, %s" % (name, len(chosen), end[0] if end else "no END", "PASS" if not misses else "FAIL"))
        failed |= bool(misses)

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
