#!/usr/bin/env python3
"""Trellis engine against model/trellis.py, at several BRANCH_METRIC_UNITS."""

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import burst, trellis  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = [
    "rtl/trellis_engine.sv",
    "rtl/branch_metric.sv",
    "rtl/add_compare_select.sv",
    "rtl/soft_decision.sv",
    "tests/unit/trellis/test_clock_gate.sv",
    "tests/unit/trellis/test_memory.sv",
    "tests/unit/trellis/trellis_tb.sv",
]
LIMIT = trellis.SAMPLE_LIMIT


def pack(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def clip(value):
    return max(-LIMIT, min(LIMIT, int(round(value))))


def channel(rng, profile):
    taps = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * weight for weight in profile]
    energy = sum(abs(t) ** 2 for t in taps)
    # the prefilter leaves the channel energy in [2^20, 2^22)
    target = rng.uniform(2 ** 20.2, 2 ** 21.8)
    return [(clip(t.real * math.sqrt(target / energy)), clip(t.imag * math.sqrt(target / energy))) for t in taps]


def slot_words(rng, kind):
    code = rng.randrange(8)
    bits = [rng.randint(0, 1) for _ in range(trellis.SOFT_BITS)]
    symbols = [burst.TAIL_SYMBOL] * burst.SYMBOLS_PER_BURST
    for p, bit in enumerate(burst.TRAINING_SEQUENCES[code]):
        symbols[burst.TRAINING_FIRST + p] = burst.TRAINING_SYMBOL[bit]
    for i in range(burst.DATA_SYMBOLS_PER_HALF):
        symbols[3 + i] = burst.GRAY_MAP[tuple(bits[3 * i:3 * i + 3])]
        symbols[87 + i] = burst.GRAY_MAP[tuple(bits[174 + 3 * i:174 + 3 * i + 3])]

    words = [0] * trellis.SLOT_WORDS
    scales = []
    for half in trellis.HALVES:
        if half == trellis.RIGHT:
            sequence = symbols
        else:
            sequence = [(8 - symbols[147 - q]) % 8 for q in range(burst.SYMBOLS_PER_BURST)]
        if kind == "late":
            profile = [0.3, 1.0, 0.8, 0.5, 0.3, 0.2, 0.1]
        else:
            profile = [math.exp(-0.8 * j) for j in range(burst.CHANNEL_TAPS)]
        snr = {"clean": 28, "noisy": 12, "late": 22, "heavy": 2, "wrap": -4, "scale": 6}.get(kind, 20)
        taps = channel(rng, profile)
        energy = sum(re * re + im * im for re, im in taps)
        noise = energy / 10 ** (snr / 10)
        if kind == "limits":
            # full 16-bit words, so the clipping on reading is exercised too
            taps = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(burst.CHANNEL_TAPS)]
        for j, tap in enumerate(taps):
            words[trellis.CHANNEL_WORD[half] + j] = pack(*tap)
        for n in range(trellis.FIRST_STEP, 148):
            if kind == "limits":
                y = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            elif kind == "saturated" and half == trellis.LEFT:
                y = (rng.choice((-LIMIT, LIMIT)), rng.choice((-LIMIT, LIMIT)))
            else:
                value = sum(complex(*taps[j]) * burst.symbol_value(sequence[n - j]) for j in range(burst.CHANNEL_TAPS))
                value += complex(rng.gauss(0, math.sqrt(noise / 2)), rng.gauss(0, math.sqrt(noise / 2)))
                y = (clip(value.real), clip(value.imag))
            words[trellis.SAMPLE_WORD[half] + n - trellis.FIRST_STEP] = pack(*y)
        scales.append(min(0xFFFF, int(2 ** 26 / noise)))
    if kind == "limits":
        scales = [rng.randrange(0x10000), rng.randrange(0x10000)]
    if kind == "scale":
        # 0x8000 makes every odd difference an exact half
        scales = [0x8000, 0xFFFF]
    words[trellis.SCALE_WORD] = scales[0] | (scales[1] << 16)
    words[trellis.TRAINING_WORD] = sum(bit << i for i, bit in enumerate(burst.TRAINING_SEQUENCES[code]))
    # leftover words of a slot hold whatever the prefilter left there
    for w in range(138, trellis.SLOT_WORDS):
        words[w] = rng.getrandbits(32)
    return words, bits


def smallest(metrics):
    best = metrics[0]
    for metric in metrics[1:]:
        if trellis.less(metric, best):
            best = metric
    return best


def metric_growth(words, half):
    """Rise of the smallest path metric over the half, unwrapped."""
    trace = []
    trellis.run_half(*trellis.half_inputs(words, half), half, trace=trace)
    lows = [smallest(metrics) for metrics in trace]
    return sum(trellis.wrap(after - before) for before, after in zip(lows, lows[1:]))


def build(top, sources, target, parameters=()):
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4",
        "-Wno-fatal", "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL",
        "--top-module", top, "-Mdir", target, "-o", top,
    ] + list(parameters) + [os.path.join(ROOT, source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit(f"FAIL verilator build of {top}")
    return os.path.join(target, top)


def branch_metric_test(build_dir):
    binary = build("branch_metric_tb", ["rtl/branch_metric.sv", "tests/unit/trellis/test_clock_gate.sv",
                                        "tests/unit/trellis/branch_metric_tb.sv"],
                   os.path.join(build_dir, "branch_metric"))
    result = subprocess.run([binary], capture_output=True, text=True, timeout=600)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    for line in verdicts:
        print(line)
    return 0 if result.returncode == 0 and verdicts and verdicts[-1].startswith("PASS") else 1


def parse(log_name):
    events = []
    with open(log_name) as log:
        for line in log:
            fields = line.split()
            events.append((fields[0], [int(f, 16) if fields[0] == "W" and i >= 3 else int(f)
                                       for i, f in enumerate(fields[1:])] if fields[0] != "X" else fields[1:]))
    return events


def compare_writes(expected, actual):
    """Mismatch messages between two lists of (select, address, data, mask)."""
    problems = []
    if len(expected) != len(actual):
        problems.append(f"{len(actual)} writes, model has {len(expected)}")
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            problems.append(f"write {index}: got {got}, model {want}")
            if len(problems) > 5:
                break
    return problems


def check(units, frames, images, events):
    problems = []
    accepts = [e[1][0] for e in events if e[0] == "A"]
    dones = [e[1] for e in events if e[0] == "D"]
    frees = [e[1] for e in events if e[0] == "F"]
    released_all = list(frees)
    if any(e[0] in ("X", "T") for e in events):
        problems.append("testbench reported " + ", ".join(e[0] for e in events if e[0] in ("X", "T")))
    if len(accepts) != len(frames) or len(dones) != len(frames):
        return problems + [f"{len(accepts)} accepts and {len(dones)} dones for {len(frames)} frames"]

    free = [True] * trellis.SOFT_SLOTS
    expected_cycles = trellis.cycles(units)
    for k, frame in enumerate(frames):
        image, slot, carrier, timeslot, gap, hold = frame
        start, finish = accepts[k], dones[k][0]
        for cycle, released in frees:
            if cycle < start:
                free[released] = True
        frees = [f for f in frees if f[0] >= start]
        if True not in free:
            problems.append(f"frame {k} accepted with every soft slot held")
            continue
        soft_slot = free.index(True)
        free[soft_slot] = False

        if finish - start != expected_cycles:
            problems.append(f"frame {k}: {finish - start} cycles, model {expected_cycles}")
        if dones[k][1:] != [soft_slot, carrier, timeslot]:
            problems.append(f"frame {k}: done {dones[k][1:]}, expected {[soft_slot, carrier, timeslot]}")
        if 0 < k < len(frames) - 1 and gap == 0:
            if accepts[k] != dones[k - 1][0]:
                problems.append(f"frame {k} accepted at {accepts[k]}, previous done at {dones[k - 1][0]}")
        if k == len(frames) - 1 and not any(f[0] < start for f in released_all):
            problems.append(f"frame {k} did not wait for a soft slot")

        writes = [tuple(e[1][1:]) for e in events if e[0] == "W" and start < e[1][0] < finish]
        for problem in compare_writes(trellis.soft_writes(images[image], soft_slot), writes):
            problems.append(f"frame {k}: {problem}")

        releases = [e[1] for e in events if e[0] == "R" and start < e[1][0] < finish]
        if [r[1] for r in releases] != [slot]:
            problems.append(f"frame {k}: combined releases {releases}, expected one of slot {slot}")
        reads = [e[1] for e in events if e[0] == "C" and start < e[1][0] < finish]
        low = trellis.SLOT_WORDS * slot
        if not reads or any(not low <= address < low + 138 for _, address in reads):
            problems.append(f"frame {k}: reads outside its combined slot")
        if releases and any(cycle > releases[0][0] for cycle, _ in reads):
            problems.append(f"frame {k}: read after its combined release")

    stray = [e for e in events if e[0] == "W" and not any(a < e[1][0] < d[0] for a, d in zip(accepts, dones))]
    if stray:
        problems.append(f"{len(stray)} soft writes outside a burst")
    return problems


def scenario(rng, units):
    kinds = ["clean", "noisy", "late", "heavy", "saturated", "limits",
             "scale", "wrap", "clean", "noisy", "late", "limits"]
    images = []
    for kind in kinds:
        words, _ = slot_words(rng, kind)
        images.append(words)
    period = trellis.cycles(units)
    frames = []
    for k in range(len(kinds)):
        gap = {3: 5, 7: 60}.get(k, 0)
        # the first eleven bursts hold their soft slots until the last one has to wait
        hold = 12 * period if k < 11 else 10
        frames.append((k, k % 3, rng.randrange(32), rng.randrange(8), gap, hold))
    return kinds, images, frames


def case_properties(kinds, images):
    """The cases must really reach what they are there for."""
    problems = []
    for kind, words in zip(kinds, images):
        soft = trellis.equalize(words)
        if kind == "saturated":
            if any(soft[:trellis.SOFT_BITS // 2]):
                problems.append("saturated case: left soft bits are not all zero")
        if kind in ("saturated", "wrap"):
            half = trellis.LEFT if kind == "saturated" else trellis.RIGHT
            if metric_growth(words, half) < 2 * (1 << trellis.METRIC_BITS):
                problems.append(f"{kind} case: path metrics wrap less than twice")
    return problems


def decoded_errors(rng_seed):
    rng = random.Random(rng_seed)
    errors = 0
    for _ in range(3):
        words, bits = slot_words(rng, "clean")
        soft = trellis.equalize(words)
        errors += sum((value <= 0) != bit for value, bit in zip(soft, bits))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, nargs="+", default=[4, 5, 6, 7, 8])
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "unit", "trellis"))
    parser.add_argument("--seed", type=int, default=2048)
    arguments = parser.parse_args()
    os.makedirs(arguments.build_dir, exist_ok=True)

    failures = 0

    # the checker itself must see a single wrong byte
    rng = random.Random(arguments.seed)
    words, _ = slot_words(rng, "clean")
    good = trellis.soft_writes(words, 3)
    bad = list(good)
    select, address, data, mask = bad[100]
    bad[100] = (select, address, data ^ (mask & 0x01010101), mask)
    if compare_writes(good, good) or not compare_writes(good, bad):
        print("FAIL write comparison does not separate a corrupted byte")
        failures += 1

    # model sanity: clean bursts decode without error
    errors = decoded_errors(arguments.seed + 1)
    if errors:
        print(f"FAIL model decodes clean bursts with {errors} bit errors")
        failures += 1

    failures += branch_metric_test(arguments.build_dir)

    for units in arguments.units:
        rng = random.Random(arguments.seed + units)
        kinds, images, frames = scenario(rng, units)
        problems = case_properties(kinds, images)
        binary = build("trellis_tb", SOURCES, os.path.join(arguments.build_dir, f"units{units}"),
                       [f"-GUNITS={units}"])
        stem = os.path.join(arguments.build_dir, f"units{units}")
        with open(stem + ".images", "w") as image_file:
            for words in images:
                image_file.writelines(f"{w:08x}\n" for w in words)
        with open(stem + ".frames", "w") as frame_file:
            frame_file.writelines(" ".join(str(v) for v in frame) + "\n" for frame in frames)
        result = subprocess.run([binary, f"+frames={stem}.frames", f"+images={stem}.images", f"+log={stem}.log"],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            problems.append(f"simulation exit {result.returncode}: {result.stdout[-400:]}{result.stderr[-400:]}")
        else:
            problems += check(units, frames, images, parse(stem + ".log"))
        for problem in problems:
            print(f"FAIL units={units}: {problem}")
        failures += len(problems)
        if not problems:
            print(f"PASS units={units}: {len(frames)} bursts, {trellis.cycles(units)} cycles a burst")
    if failures:
        print(f"FAIL trellis unit test, {failures} problems")
        return 1
    print("PASS trellis unit test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
