import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from model import burst, cases, channel, equalizer, tables

parser = argparse.ArgumentParser(
    description="Noiseless bursts of the model with wrong or zero soft bits, by channel profile and timing offset. "
    "This is a report and not a check: it prints the figures of the listed miss and exits 0. "
    "Burst n of a row uses seed n and training sequence (n + offset) mod 8.")
parser.add_argument("--first-seed", type=int, default=200)
parser.add_argument("--bursts", type=int, default=30)
parser.add_argument("--offsets", type=int, nargs="+", default=[-4, -3, 0, 3, 4])
args = parser.parse_args()

for offset in args.offsets:
    if abs(offset) > burst.OFFSET_RANGE:
        sys.exit(f"noiseless_misses: offset {offset} is outside -{burst.OFFSET_RANGE} to +{burst.OFFSET_RANGE}")

table = tables.table_image(cases.training_map())
print("%-10s %6s %14s %5s  %s" % ("profile", "offset", "bursts missed", "bits", "soft bits"))
for profile in sorted(channel.PROFILES):
    for offset in args.offsets:
        missed = 0
        bits = []
        for seed in range(args.first_seed, args.first_seed + args.bursts):
            code = (seed + offset) % len(burst.TRAINING_SEQUENCES)
            generated = channel.generate(seed, code, profile, offset, None)
            soft = equalizer.equalize_burst(generated["samples"], code, table)["soft"]
            decided = equalizer.hard_bits(soft)
            wrong = [index for index, bit in enumerate(generated["bits"]) if decided[index] != bit or soft[index] == 0]
            missed += 1 if wrong else 0
            bits += wrong

        print("%-10s %+6d %9d of %2d %5d  %s" % (profile, offset, missed, args.bursts, len(bits), " ".join(str(bit) for bit in sorted(set(bits))) or "-"))
