#!/usr/bin/env python3
"""Checks of the intake and soft-output models against floating point and against each other."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.intake import Framer, burst_words, derotate, sample_word, split_sample  # noqa: E402
from model.soft_output import (SOFT_BITS, soft_memory_bytes, soft_memory_image,  # noqa: E402
                               soft_memory_writes, soft_words)


def test_derotate_against_floating_point():
    rng = random.Random(3)
    for _ in range(20000):
        k = rng.randint(0, 155)
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        exact = complex(i, q) * cmath.exp(-3j * math.pi * k / 8)
        real, imaginary = derotate(k, i, q)
        for got, want in ((real, exact.real), (imaginary, exact.imag)):
            want = max(-32768.0, min(32767.0, want))
            # the Q1.14 constants are within 0.5 / 2^14 of the true values
            assert abs(got - want) <= 0.5 + 65536 * 0.5 / 16384 + 1e-9, (k, i, q, got, want)


def test_derotate_fixed_points():
    assert derotate(0, 1234, -5678) == (1234, -5678)
    assert derotate(16, -32768, 32767) == (-32768, 32767)
    # phase 3k mod 16 = 8 is a half turn, and -(-32768) saturates
    assert derotate(8, -32768, 5) == (32767, -5)
    # phase 4: multiply by -j
    assert derotate(12, 100, -200) == (-200, -100)
    # a tie rounds away from zero: phase 2, i = 1 gives 11585 / 16384
    assert derotate(6, 8192, 0) == (5793, -5793)


def test_rounding_ties():
    rng = random.Random(4)
    found = 0
    while found < 200:
        k = rng.choice((1, 2, 3, 5, 6, 7))
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        m = (3 * k) % 16
        c = round(16384 * math.cos(math.pi * m / 8))
        s = round(16384 * math.sin(math.pi * m / 8))
        value = i * c + q * s
        if value % 16384 != 8192:
            continue
        found += 1
        expected = (value + 8192) >> 14 if value >= 0 else -((-value + 8192) >> 14)
        expected = max(-32768, min(32767, expected))
        assert derotate(k, i, q)[0] == expected


def test_burst_words():
    samples = [sample_word(k, -k, 2 * k, 3) for k in range(156)]
    words = burst_words(samples)
    assert len(words) == 156
    assert split_sample(words[0]) == (0, 0, 0, 3)
    for k in (1, 77, 155):
        i0, q0, i1, q1 = split_sample(words[k])
        assert (i0, q0) == derotate(k, k, -k)
        assert (i1, q1) == derotate(k, 2 * k, 3)
    try:
        burst_words(samples[:155])
    except ValueError:
        pass
    else:
        raise AssertionError("a short burst was accepted")


def run_framer(flags):
    framer = Framer()
    return [framer.take(first, last) for first, last in flags]


def test_framer():
    good = [(True, False)] + [(False, False)] * 154 + [(False, True)]
    results = run_framer(good)
    assert results[-1]["complete"] and results[-1]["k"] == 155
    assert sum(r["write"] for r in results) == 156
    assert sum(r["dropped"] for r in results) == 0

    long = [(True, False)] + [(False, False)] * 160
    results = run_framer(long)
    assert sum(r["dropped"] for r in results) == 1
    assert results[155]["dropped"] == 1 and results[155]["release"]

    short = [(True, False)] + [(False, False)] * 10 + [(False, True)] + [(False, False)] * 3
    results = run_framer(short)
    assert [r["dropped"] for r in results][11:] == [1, 1, 0, 0]

    double = [(True, False), (False, False), (True, True)]
    assert run_framer(double)[2]["dropped"] == 2


def test_soft_layout():
    rng = random.Random(5)
    soft = [rng.randint(-127, 127) for _ in range(SOFT_BITS)]
    words = soft_words(soft)
    assert len(words) == 44
    assert words[43] >> 32 == 0
    soft0, soft1 = soft_memory_image(soft)
    for w in range(44):
        assert (soft1[w] << 32 | soft0[w]) == words[w]
    for b in (0, 3, 4, 7, 8, 347):
        assert (words[b // 8] >> (8 * (b % 8))) & 0xFF == soft[b] & 0xFF
    assert len(soft_memory_bytes(soft)) == SOFT_BITS
    writes = soft_memory_writes(soft, 10)
    assert all(440 <= address < 484 for _, address, _, _ in writes)
    assert all(bin(mask).count("1") == 8 for _, _, _, mask in writes)
    assert not any(memory == 1 and address == 483 for memory, address, _, _ in writes)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print("PASS models (%d checks)" % len(tests))


if __name__ == "__main__":
    main()
