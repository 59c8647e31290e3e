#!/usr/bin/env python3
"""Writes the stimulus and expected results of the intake testbench.

Every record is one sample as offered on the sample port, with the gap in
cycles before it is offered, and a command to the testbench for that sample
(hold the slot releases, or drive enable low for a while). The expected file
gives, for the same sample, what the intake must do with it once it is taken.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.burst import SAMPLES_PER_BURST  # noqa: E402
from model.intake import Framer, buffer_word, cosine, sample_word, sine  # noqa: E402

EXTREMES = (-32768, -32767, -1, 0, 1, 32766, 32767)


def random_value(rng):
    if rng.random() < 0.2:
        return rng.choice(EXTREMES)
    return rng.randint(-32768, 32767)


def random_sample(rng):
    return sample_word(*(random_value(rng) for _ in range(4)))


def tie_sample(rng, k):
    """A sample whose branch 0 real part is an exact half before rounding."""
    m = (3 * k) % 16
    if m % 4 == 0:
        return random_sample(rng)
    for _ in range(200000):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        if (i * cosine(m) + q * sine(m)) % 16384 == 8192:
            return sample_word(i, q, random_value(rng), random_value(rng))
    raise RuntimeError("no tie found for phase %d" % m)


def exact_pair(rng, m, imaginary, numerator):
    """(i, q) whose real or imaginary product sum at phase m is numerator, or None."""
    c = cosine(m)
    s = sine(m)
    start = rng.randint(-32768, 32767)
    for step in range(65536):
        q = (start + step + 32768) % 65536 - 32768
        if imaginary:
            rest = q * c - numerator
            if rest % s == 0 and -32768 <= rest // s <= 32767:
                return rest // s, q
        else:
            rest = numerator - q * s
            if rest % c == 0 and -32768 <= rest // c <= 32767:
                return rest // c, q
    return None


def tie_pairs(rng, m):
    """Pairs (i, q) at phase m whose real or imaginary part is an exact half.

    Halves of both signs are taken, small ones and the ones at the
    saturation limits (32766.5, 32767.5, -32767.5 and -32768.5). At rest 2
    only some magnitudes can be halves.
    """
    pairs = []
    if m % 4 == 0:
        return pairs
    if m % 4 == 2:
        # both products are 11585 (i +/- q), a half exactly when i +/- q is
        # 8192 mod 16384
        for total in (-57344, -40960, -24576, -8192, 8192, 24576, 40960, 57344):
            q = rng.randint(max(-32768, total - 32767), min(32767, total + 32768))
            pairs.append((total - q, q))
            pairs.append((q - total, q))
        return pairs
    for imaginary in (False, True):
        for half in (0.5, -0.5, 1000.5, -1000.5, 32766.5, 32767.5, -32767.5, -32768.5):
            pair = exact_pair(rng, m, imaginary, int(half * 16384))
            if pair is not None:
                pairs.append(pair)
    return pairs


def full_scale_bursts(rng):
    """Bursts in which every phase meets every pair of full-scale and tie inputs on both branches."""
    queues = {}
    for m in range(16):
        pairs = [(i, q) for i in EXTREMES for q in EXTREMES] + tie_pairs(rng, m)
        # each pair on branch 0 and on branch 1
        queues[m] = pairs + pairs[1:] + pairs[:1]
    bursts = []
    while any(queues.values()):
        words = []
        for k in range(SAMPLES_PER_BURST):
            queue = queues[(3 * k) % 16]
            lanes = []
            for _ in range(2):
                lanes.extend(queue.pop(0) if queue else (random_value(rng), random_value(rng)))
            words.append(sample_word(*lanes))
        bursts.append(words)
    return bursts


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.records = []

    def sample(self, first=False, last=False, gap=0, carrier=0, timeslot=0, word=None,
               hold=False, disable=0):
        if word is None:
            word = random_sample(self.rng)
        self.records.append(dict(word=word, first=first, last=last, gap=gap, carrier=carrier,
                                 timeslot=timeslot, hold=hold, disable=disable))

    def burst(self, length=SAMPLES_PER_BURST, gaps=False, last=True, words=None, **options):
        carrier = self.rng.randint(0, 31)
        timeslot = self.rng.randint(0, 7)
        for k in range(length):
            gap = self.rng.choice((0, 0, 0, 1, 2, 5)) if gaps else 0
            word = words[k] if words else None
            first_options = options if k == 0 else {}
            self.sample(first=(k == 0), last=(last and k == length - 1), gap=gap,
                        carrier=carrier, timeslot=timeslot, word=word, **first_options)

    def stray(self, count, gap=0):
        for _ in range(count):
            self.sample(gap=gap)


def build(rng):
    stream = Stream(rng)

    # good bursts at one sample per cycle, then with gaps
    for _ in range(8):
        stream.burst()
    for _ in range(4):
        stream.burst(gaps=True)
    stream.burst(words=[tie_sample(rng, k) for k in range(SAMPLES_PER_BURST)])
    for words in full_scale_bursts(rng):
        stream.burst(words=words)

    # sample_last before sample 155
    stream.burst(length=40)
    stream.burst(length=155)
    stream.burst()

    # sample 155 without sample_last, then flagless samples that are not counted
    stream.burst(length=SAMPLES_PER_BURST, last=False)
    stream.stray(5)
    stream.burst()
    stream.burst(length=SAMPLES_PER_BURST, last=False)
    stream.sample(last=True)
    stream.burst()

    # sample_first inside a burst
    stream.burst(length=70, last=False)
    stream.burst()

    # flagless runs outside a burst, each counted once
    stream.stray(3)
    stream.burst()
    stream.stray(1, gap=4)
    stream.stray(6, gap=1)
    stream.burst()

    # sample_last alone outside a burst
    stream.sample(last=True)
    stream.burst()

    # sample_first and sample_last on one sample, outside and inside a burst
    stream.sample(first=True, last=True)
    stream.burst()
    stream.burst(length=30, last=False)
    stream.sample(first=True, last=True)
    stream.stray(2)
    stream.burst()

    # all six slots full: releases are held until the intake stalls a first sample
    for _ in range(7):
        stream.burst(hold=True)
    stream.burst()

    # enable low between bursts and inside a burst
    stream.burst(disable=25)
    carrier = rng.randint(0, 31)
    for k in range(SAMPLES_PER_BURST):
        stream.sample(first=(k == 0), last=(k == SAMPLES_PER_BURST - 1), carrier=carrier,
                      disable=(17 if k == 60 else 0))
    for _ in range(3):
        stream.burst(gaps=True)
    return stream.records


def expectations(records):
    framer = Framer()
    expected = []
    for record in records:
        result = framer.take(record["first"], record["last"], record["carrier"], record["timeslot"])
        word = 0
        if result["write"]:
            word = buffer_word(result["k"], record["word"])
        expected.append(dict(result, word=word))
    return expected


def stimulus_line(record):
    value = record["word"]
    value |= record["carrier"] << 64
    value |= record["timeslot"] << 69
    value |= int(record["first"]) << 72
    value |= int(record["last"]) << 73
    value |= record["gap"] << 74
    value |= int(record["hold"]) << 82
    value |= record["disable"] << 83
    return "%032x" % value


def expected_line(result):
    value = result["word"]
    value |= (result["k"] or 0) << 64
    value |= int(result["write"]) << 72
    value |= int(result["start"]) << 73
    value |= int(result["complete"]) << 74
    value |= int(result["release"]) << 75
    value |= result["dropped"] << 76
    value |= (result["carrier"] or 0) << 78
    value |= (result["timeslot"] or 0) << 83
    return "%032x" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word, for the failing run")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    records = build(rng)
    expected = expectations(records)
    if arguments.corrupt:
        victim = [n for n, result in enumerate(expected) if result["write"]][500]
        expected[victim]["word"] ^= 1 << 37

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "intake_stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus_line(record) for record in records) + "\n")
    with open(os.path.join(arguments.output, "intake_expected.hex"), "w") as handle:
        handle.write("\n".join(expected_line(result) for result in expected) + "\n")

    accepted = sum(result["complete"] for result in expected)
    dropped = sum(result["dropped"] for result in expected)
    with open(os.path.join(arguments.output, "intake_count.svh"), "w") as handle:
        handle.write("localparam int RECORDS = %d;\n" % len(records))
        handle.write("localparam int EXPECTED_ACCEPTED = %d;\n" % accepted)
        handle.write("localparam int EXPECTED_DROPPED = %d;\n" % dropped)
    print("%d samples, %d bursts accepted, %d dropped" % (len(records), accepted, dropped))


if __name__ == "__main__":
    main()
