#!/usr/bin/env python3
"""Writes the soft-bit memory images and expected words of the soft output testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.soft_output import SOFT_BITS, soft_memory_image, soft_words  # noqa: E402

BURSTS = 40


def random_soft(rng):
    if rng.random() < 0.2:
        return rng.choice((-127, -126, -1, 0, 1, 126, 127))
    return rng.randint(-127, 127)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word, for the failing run")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    memory_lines = []
    expected_lines = []
    tag_lines = []
    for burst in range(BURSTS):
        soft = [random_soft(rng) for _ in range(SOFT_BITS)]
        soft0, soft1 = soft_memory_image(soft)
        words = soft_words(soft)
        if arguments.corrupt and burst == 7:
            words[20] ^= 1 << 45
        memory_lines += ["%08x%08x" % (high, low) for low, high in zip(soft0, soft1)]
        expected_lines += ["%016x" % word for word in words]
        tag_lines.append("%02x" % (rng.randint(0, 31) << 3 | rng.randint(0, 7)))

    os.makedirs(arguments.output, exist_ok=True)
    for name, lines in (("soft_memory.hex", memory_lines), ("soft_expected.hex", expected_lines),
                        ("soft_tags.hex", tag_lines)):
        with open(os.path.join(arguments.output, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.output, "soft_count.svh"), "w") as handle:
        handle.write("localparam int BURSTS = %d;\n" % BURSTS)
    print("%d bursts" % BURSTS)


if __name__ == "__main__":
    main()
