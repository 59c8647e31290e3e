"""Prefilter design and prefilter: MMSE feedforward filters by linear prediction, bit-true."""

import cmath
import math
import random

from model.burst import CHANNEL_TAPS, SAMPLES_PER_BURST

ORDER = 8
FILTER_TAPS = 12
FRACTION = 15
PHI_BITS = 17
COEFFICIENT_BITS = 8
SAMPLE_LIMIT = 8191
SCALE_LIMIT = 65535
ERROR_LIMIT = (1 << 33) - 1
SHIFT_LOW = -14
SHIFT_HIGH = 30

SLOT_WORDS = 168
RIGHT_FIRST_WORD = 16
LEFT_FIRST_WORD = 77
FIRST_POSITION = 87
LAST_POSITION = 147
POSITIONS = LAST_POSITION - FIRST_POSITION + 1


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, bits):
    """value / 2^bits, halves rounded up; a negative count shifts left."""
    if bits > 0:
        return (value + (1 << (bits - 1))) >> bits
    return value << -bits


def magnitude_bits(value):
    """Bit length of the value in two's complement without its sign."""
    return (~value if value < 0 else value).bit_length()


def multiply(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj(x):
    return (x[0], -x[1])


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def divide(numerator, denominator):
    """floor(numerator 2^16 / denominator) by 17 restoring steps; needs numerator < 2 denominator."""
    remainder = numerator
    quotient = 0
    for _ in range(17):
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
        remainder <<= 1
    return quotient


def reflection(component, error):
    """-component / error in Q.15, saturated inside the unit circle."""
    size = abs(component)
    if size >= error:
        quotient = (1 << FRACTION) - 1
    else:
        quotient = divide(size, error) >> 1
    return -quotient if component >= 0 else quotient


def mirrored(channel):
    return [conj(channel[CHANNEL_TAPS - 1 - tap]) for tap in range(CHANNEL_TAPS)]


def training_word(training):
    if isinstance(training, int):
        return training
    return sum(bit << index for index, bit in enumerate(training))


def autocorrelation(channels):
    phi = []
    for lag in range(CHANNEL_TAPS):
        total = (0, 0)
        for channel in channels:
            for tap in range(CHANNEL_TAPS - lag):
                total = add(total, multiply(channel[tap + lag], conj(channel[tap])))
        phi.append(total)
    return phi


def lag(phi, index):
    return phi[index] if index < CHANNEL_TAPS else (0, 0)


def levinson(phi, loaded, orders=ORDER):
    """Prediction-error filter a[1..orders] in Q2.15 and its error power in Q.15."""
    a = []
    error = max(1, loaded << FRACTION)
    for order in range(1, orders + 1):
        first = lag(phi, order)
        numerator = (first[0] << FRACTION, first[1] << FRACTION)
        for index in range(1, order):
            numerator = add(numerator, multiply(a[index - 1], lag(phi, order - index)))
        k = (reflection(numerator[0], error), reflection(numerator[1], error))

        updated = []
        for index in range(1, order):
            product = multiply(k, conj(a[order - index - 1]))
            updated.append((
                saturate(a[index - 1][0] + round_shift(product[0], FRACTION), 18),
                saturate(a[index - 1][1] + round_shift(product[1], FRACTION), 18),
            ))
        a = updated + [k]

        total = loaded << FRACTION
        for index in range(1, min(order, CHANNEL_TAPS - 1) + 1):
            total += multiply(a[index - 1], conj(phi[index]))[0]
        error = clamp(total, 1, ERROR_LIMIT)
    return a, error


def channel_after_filter(a, phi):
    """Taps 0..6 of the overall channel, sum_i conj(a[i]) phi[n+i] with a[0] = 2^15."""
    taps = []
    for tap in range(CHANNEL_TAPS):
        total = (phi[tap][0] << FRACTION, phi[tap][1] << FRACTION)
        for index in range(1, len(a) + 1):
            if tap + index < CHANNEL_TAPS:
                total = add(total, multiply(conj(a[index - 1]), phi[tap + index]))
        taps.append(total)
    return taps


def energy_shift(energy):
    """Shift that brings the energy into [2^20, 2^22)."""
    return (energy.bit_length() - 21) // 2


def prediction_products(a, channel):
    """(a * h)[n] for n = 0..9 with a[0] = 2^15; later taps would only add precursors."""
    products = []
    for n in range(FILTER_TAPS):
        total = (0, 0)
        if n < CHANNEL_TAPS:
            total = (channel[n][0] << FRACTION, channel[n][1] << FRACTION)
        for index in range(1, len(a) + 1):
            if 0 <= n - index < CHANNEL_TAPS:
                total = add(total, multiply(a[index - 1], channel[n - index]))
        products.append(total)
    return products


def coefficient_exponent(error, phi_shift):
    """Right shift from a Q.15 product to an 8-bit coefficient.

    The energy of a * h over both branches is at most 2^(15 + phi_shift)
    times the error power, so no part of it reaches 2^bound.
    """
    bound = (FRACTION + phi_shift + error.bit_length() + 1) // 2
    return max(0, bound - (COEFFICIENT_BITS - 1))


def half_design(a, channels, mirror, exponent, shift, noise):
    products = [prediction_products(a, channel) for channel in channels]

    # symmetric limits, so that conjugation cannot overflow
    limit = (1 << (COEFFICIENT_BITS - 1)) - 1
    coefficients = []
    for branch in products:
        quantized = [(clamp(round_shift(value[0], exponent), -limit, limit), clamp(round_shift(value[1], exponent), -limit, limit)) for value in branch]
        if mirror:
            coefficients.append(quantized)
        else:
            coefficients.append([conj(value) for value in quantized])

    energy = sum(value[0] ** 2 + value[1] ** 2 for branch in coefficients for value in branch)
    return {
        "coefficients": coefficients,
        "energy": energy,
        "shift": shift,
        "scale": soft_scale(noise, energy >> 3, shift),
    }


def soft_scale(noise, energy, shift):
    """floor(2^(15 + 2 shift) / (noise energy)), saturated to 16 bits."""
    product = noise * energy
    if product == 0:
        return SCALE_LIMIT
    length = product.bit_length()
    normalized = product << (33 - length)
    quotient = divide(1 << 32, normalized)
    right = length + 15 - (15 + 2 * shift)
    if right < 0:
        return SCALE_LIMIT
    if right > 17:
        return 0
    return min(SCALE_LIMIT, quotient >> right)


def design(estimate, orders=ORDER):
    channels = [list(estimate["channel0"]), list(estimate["channel1"])]
    noise = estimate["noise"]

    phi = autocorrelation(channels)
    loaded = phi[0][0] + (noise << 8)
    phi_shift = max(0, loaded.bit_length() - PHI_BITS)
    normalized = [(value[0] >> phi_shift, value[1] >> phi_shift) for value in phi]
    loaded_normalized = loaded >> phi_shift

    a, error = levinson(normalized, loaded_normalized, orders)
    sums = channel_after_filter(a, normalized)

    # the energy is taken on the taps rounded to 18 bits, and the header
    # channel is rounded once from the exact sums
    raw = [(saturate(round_shift(tap[0], FRACTION), 18), saturate(round_shift(tap[1], FRACTION), 18)) for tap in sums]
    energy = sum(tap[0] ** 2 + tap[1] ** 2 for tap in raw)
    channel_shift = energy_shift(energy)
    channel = [
        (clamp(round_shift(tap[0], FRACTION + channel_shift), -SAMPLE_LIMIT, SAMPLE_LIMIT), clamp(round_shift(tap[1], FRACTION + channel_shift), -SAMPLE_LIMIT, SAMPLE_LIMIT))
        for tap in sums
    ]

    exponent = coefficient_exponent(error, phi_shift)
    shift = clamp(FRACTION - exponent + phi_shift + channel_shift, SHIFT_LOW, SHIFT_HIGH)
    right = half_design(a, channels, False, exponent, shift, noise)
    left = half_design(a, [mirrored(channel) for channel in channels], True, exponent, shift, noise)
    return {
        "phi_shift": phi_shift,
        "prediction": a,
        "error": error,
        "exponent": exponent,
        "channel_raw": raw,
        "channel_energy": energy,
        "channel_shift": channel_shift,
        "channel": channel,
        "halves": (right, left),
        "training": training_word(estimate["training"]),
    }


def buffer_sample(words, index):
    if index < 0 or index >= SAMPLES_PER_BURST:
        return [(0, 0), (0, 0)]
    word = words[index]
    fields = []
    for lane in range(4):
        value = (word >> (16 * lane)) & 0xFFFF
        fields.append(value - 0x10000 if value & 0x8000 else value)
    return [(fields[0], fields[1]), (fields[2], fields[3])]


def window(half, position, offset):
    """Samples of one output in the order of use: rising in the right half, falling in the left."""
    if half == 0:
        return [position + 4 + offset + index for index in range(FILTER_TAPS)]
    return [SAMPLES_PER_BURST + 1 + offset - position - index for index in range(FILTER_TAPS)]


def filtered_sample(words, half_record, half, position, offset):
    total = (0, 0)
    for index, sample in enumerate(window(half, position, offset)):
        samples = buffer_sample(words, sample)
        for branch in range(2):
            total = add(total, multiply(half_record["coefficients"][branch][index], samples[branch]))
    shift = half_record["shift"]
    value = (
        clamp(round_shift(total[0], shift), -SAMPLE_LIMIT, SAMPLE_LIMIT),
        clamp(round_shift(total[1], shift), -SAMPLE_LIMIT, SAMPLE_LIMIT),
    )
    return conj(value) if half == 1 else value


def pack(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def combined_writes(words, estimate, design_record):
    """Every write of one combined slot as (word, data) in the order of the RTL."""
    writes = []
    for copy in range(2):
        for tap in range(CHANNEL_TAPS):
            writes.append((copy * CHANNEL_TAPS + tap, pack(design_record["channel"][tap])))
    writes.append((15, design_record["training"]))
    offset = estimate["offset"]
    right, left = design_record["halves"]
    for position in range(FIRST_POSITION, LAST_POSITION + 1):
        value = filtered_sample(words, right, 0, position, offset)
        writes.append((RIGHT_FIRST_WORD + position - FIRST_POSITION, pack(value)))
    writes.append((14, (left["scale"] << 16) | right["scale"]))
    for position in range(FIRST_POSITION, LAST_POSITION + 1):
        value = filtered_sample(words, left, 1, position, offset)
        writes.append((LEFT_FIRST_WORD + position - FIRST_POSITION, pack(value)))
    return writes


def combined_slot(words, estimate, design_record):
    """The 168 words of a combined slot; words 138 to 167 are never written and read as 0 here."""
    slot = [0] * SLOT_WORDS
    for address, data in combined_writes(words, estimate, design_record):
        slot[address] = data
    return slot


# pipeline of prefilter_design: operands, partial products, terms, accumulators,
# shift, round and limit, write back, and the coefficient squares after that
DRAIN = 7
ACCUMULATED = 4
DIVISION = 1 + 18
SCALE = 58


def operation_cycles(first, last):
    """Issue cycles of the terms first..last of one sum; the a[0] term takes one cycle, the others two."""
    return sum(1 if term == 0 else 2 for term in range(first, last + 1))


def half_operation_cycles():
    total = 0
    for tap in range(FILTER_TAPS):
        total += operation_cycles(max(0, tap - (CHANNEL_TAPS - 1)), min(ORDER, tap))
    return 2 * total


def design_cycles():
    """Cycles of prefilter_design from taking an estimate to both records, when no record waits."""
    lags = sum(2 * 2 * (CHANNEL_TAPS - lag) for lag in range(1, CHANNEL_TAPS))
    common = 1 + 2 * CHANNEL_TAPS + DRAIN + 2 + lags + DRAIN

    recursion = 0
    for order in range(1, ORDER + 1):
        numerator = operation_cycles(max(0, order - (CHANNEL_TAPS - 1)), order - 1)
        update = 3 * (order - 1)
        settle = 1 if order == 1 else DRAIN
        recursion += numerator + ACCUMULATED + DIVISION + update + settle + min(order, CHANNEL_TAPS - 1) + 1

    channel_pass = sum(operation_cycles(0, CHANNEL_TAPS - 1 - tap) for tap in range(CHANNEL_TAPS))
    energy = DRAIN + channel_pass + DRAIN + CHANNEL_TAPS
    shifts = DRAIN + 1 + 1

    half = 1 + half_operation_cycles() + (DRAIN + 1) + 1
    right = common + recursion + energy + shifts + half + max(SCALE, channel_pass + DRAIN)
    left = 1 + half + SCALE
    return right + left


HEADER_WORDS = 15
READ_LATENCY = 2
OUTPUT_LATENCY = 5


def filter_cycles():
    """Cycles of the prefilter from taking the right-half record to its frame, with no stalls.

    Each half first reads the twelve samples of its first window, then
    reads one sample while each window runs, so the windows follow each
    other without a gap.
    """
    fill = FILTER_TAPS + READ_LATENCY
    windows = POSITIONS * FILTER_TAPS
    return 1 + HEADER_WORDS + fill + windows + (OUTPUT_LATENCY + 2) + fill + windows + (OUTPUT_LATENCY + 3)


def filter_reads(offset):
    """Buffer reads of one burst: every sample of a half once, out-of-range samples not at all."""
    count = 0
    for half in range(2):
        used = {sample for position in range(FIRST_POSITION, LAST_POSITION + 1) for sample in window(half, position, offset)}
        count += sum(1 for sample in used if 0 <= sample < SAMPLES_PER_BURST)
    return count


def exact_response(record, half, channels):
    """Overall channel of one half's quantized filters, lags -(FILTER_TAPS-1)..6, at the scale of y."""
    if half == 1:
        channels = [mirrored(channel) for channel in channels]
    response = {}
    for lag in range(-(FILTER_TAPS - 1), CHANNEL_TAPS):
        total = 0
        for branch, channel in enumerate(channels):
            taps = [complex(*value) for value in record["coefficients"][branch]]
            if half == 1:
                taps = [tap.conjugate() for tap in taps]
            for index in range(FILTER_TAPS):
                if 0 <= index + lag < CHANNEL_TAPS:
                    total += taps[index] * complex(*channel[index + lag])
        response[lag] = total / 2.0 ** record["shift"]
    return response


def minimum_phase_check(orders=ORDER, trials=8, seed=5):
    """Channels with strong later taps, (0.1, 0.3, 0.6, 1.0) with random phases, through both halves.

    Every half must leave at least half of the channel energy in g[0], keep
    the precursor energy 15 dB under the channel, and match the header
    channel to 30 dB. Returns the worst figures and whether all held.
    """
    generator = random.Random(seed)
    worst = {"first_tap": 1.0, "precursor_db": -1e9, "mismatch_db": -1e9, "input_first_tap": 0.0}
    for trial in range(trials):
        channels = []
        for _ in range(2):
            taps = []
            for weight in (0.1, 0.3, 0.6, 1.0, 0.0, 0.0, 0.0):
                value = 1800 * weight * cmath.exp(2j * math.pi * generator.random())
                taps.append((int(round(value.real)), int(round(value.imag))))
            channels.append(taps)
        noise = (0, 20, 400)[trial % 3]
        record = design({"channel0": channels[0], "channel1": channels[1], "noise": noise, "offset": 0, "training": 0}, orders)
        header = [complex(*tap) for tap in record["channel"]]
        energy = sum(abs(tap) ** 2 for tap in header)
        source = sum(tap[0] ** 2 + tap[1] ** 2 for channel in channels for tap in channel)
        source_first = sum(channel[0][0] ** 2 + channel[0][1] ** 2 for channel in channels)
        worst["input_first_tap"] = max(worst["input_first_tap"], source_first / source)
        for half in range(2):
            response = exact_response(record["halves"][half], half, channels)
            precursor = sum(abs(response[lag]) ** 2 for lag in response if lag < 0)
            mismatch = sum(abs(response[lag] - header[lag]) ** 2 for lag in range(CHANNEL_TAPS))
            worst["first_tap"] = min(worst["first_tap"], abs(header[0]) ** 2 / energy)
            worst["precursor_db"] = max(worst["precursor_db"], 10 * math.log10(precursor / energy + 1e-30))
            worst["mismatch_db"] = max(worst["mismatch_db"], 10 * math.log10(mismatch / energy + 1e-30))
    held = worst["first_tap"] >= 0.5 and worst["precursor_db"] <= -15 and worst["mismatch_db"] <= -30
    return held, worst


if __name__ == "__main__":
    held, worst = minimum_phase_check()
    print("strong later taps: g[0] share %.3f (input tap 0 share %.3f), precursor %.1f dB, header mismatch %.1f dB: %s" % (
        worst["first_tap"], worst["input_first_tap"], worst["precursor_db"], worst["mismatch_db"], "PASS" if held else "FAIL"))
    held_plain, worst_plain = minimum_phase_check(orders=0)
    print("same channels without prediction (matched filter only): g[0] share %.3f, precursor %.1f dB: %s" % (
        worst_plain["first_tap"], worst_plain["precursor_db"], "PASS" if held_plain else "FAIL, as it must"))
    print("cycles a burst: design %d, prefilter %d" % (design_cycles(), filter_cycles()))
    raise SystemExit(0 if held and not held_plain else 1)
