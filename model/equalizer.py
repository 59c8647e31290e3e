"""The whole equalizer chain, bit-true, from sample words to soft-bit words."""

from model import burst, channel, estimator, intake, prefilter, soft_output, tables, trellis

MAP_FIRST_WORD = 456


def training_code(table, carrier, timeslot):
    return (table[MAP_FIRST_WORD + carrier] >> (4 * timeslot)) & 0x7


def equalize_burst(samples, code, table):
    """Every intermediate result of one burst, keyed by the unit that makes it."""
    words = intake.burst_words(samples)
    estimate = estimator.estimate(words, code, table)
    design = prefilter.design(estimate)
    combined = prefilter.combined_slot(words, estimate, design)
    soft = trellis.equalize(combined)
    return {
        "words": words,
        "estimate": estimate,
        "design": design,
        "combined": combined,
        "soft": soft,
        "soft_words": soft_output.soft_words(soft),
    }


def equalize(bursts, table):
    """Soft-bit words of each burst, given as (carrier, timeslot, samples), in arrival order."""
    results = []
    for carrier, timeslot, samples in bursts:
        code = training_code(table, carrier, timeslot)
        results.append(equalize_burst(samples, code, table)["soft_words"])
    return results


def hard_bits(soft):
    # a positive soft value favours bit 0, and zero is taken as 0
    return [1 if value < 0 else 0 for value in soft]


def error_counts(profiles, snr_db, bursts, first_seed):
    """Bit errors of the left and right halves over generated bursts.

    Burst n uses seed first_seed + n, training sequence n mod 8, the
    profiles in turn and the timing offsets -3 to +3 in turn.
    """
    half = burst.SOFT_BITS_PER_HALF
    table = tables.table_image([[0] * 8 for _ in range(32)])
    errors = {"left": 0, "right": 0}
    for n in range(bursts):
        profile = profiles[n % len(profiles)]
        offset = channel.TIMING_OFFSETS[n % len(channel.TIMING_OFFSETS)]
        code = n % len(burst.TRAINING_SEQUENCES)
        generated = channel.generate(first_seed + n, code, profile, offset, snr_db)
        decided = hard_bits(equalize_burst(generated["samples"], code, table)["soft"])
        wrong = [a != b for a, b in zip(decided, generated["bits"])]
        errors["left"] += sum(wrong[:half])
        errors["right"] += sum(wrong[half:])
    return errors


def main():
    bursts = 40
    bits = bursts * burst.SOFT_BITS_PER_HALF
    runs = []
    for name, profiles in (("all profiles", tuple(sorted(channel.PROFILES))), ("late_taps", ("late_taps",))):
        for snr_db in (20, 12, 8):
            runs.append((name, profiles, snr_db))
    print("%-14s %6s %6s %12s %12s %9s %9s" % ("channels", "SNR dB", "bursts", "left errors", "right errors", "left BER", "right BER"))
    for name, profiles, snr_db in runs:
        errors = error_counts(profiles, snr_db, bursts, 5000)
        left = errors["left"]
        right = errors["right"]
        print("%-14s %6d %6d %12d %12d %9.2e %9.2e" % (name, snr_db, bursts, left, right, left / bits, right / bits))


if __name__ == "__main__":
    main()
