"""Channel estimator: timing search, least-squares taps of both branches and noise power."""

from model import tables
from model.burst import CHANNEL_TAPS, OFFSET_RANGE, TRAINING_FIRST

OBSERVATIONS = tables.OBSERVATIONS
FIRST_OBSERVATION = tables.FIRST_OBSERVATION
BRANCHES = 2

# sample of observation 0 at offset 0: position 69 sits at sample 69 + 4
FIRST_SAMPLE = FIRST_OBSERVATION + 4

TAP_SHIFT = tables.COEFFICIENT_BITS
TAP_HALF = 1 << (TAP_SHIFT - 1)

# mean over 32 residuals, then 2^-8
NOISE_SHIFT = 5 + 8
NOISE_LIMIT = 0xFFFF

# cycles of the RTL from taking a descriptor to taking the next one, with
# both memories granted at once and the estimate taken as soon as it is valid
ACCEPT_CYCLES = 1
MAP_CYCLES = 3
TRAINING_CYCLES = 1
SEARCH_BEATS = (2 * OFFSET_RANGE + 1) * CHANNEL_TAPS * OBSERVATIONS
SEARCH_DRAIN_CYCLES = 11
RECOMPUTE_BEATS = CHANNEL_TAPS * OBSERVATIONS
RECOMPUTE_DRAIN_CYCLES = 5
NOISE_BEATS = OBSERVATIONS * (CHANNEL_TAPS + 1)
NOISE_DRAIN_CYCLES = 10
VALID_CYCLES = 1


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def branch_samples(word):
    """[(i, q) of branch 0, (i, q) of branch 1] of a burst-buffer word."""
    lanes = [signed16(word >> (16 * lane)) for lane in range(4)]
    return [(lanes[0], lanes[1]), (lanes[2], lanes[3])]


def round_tap(total):
    # add half an LSB and shift arithmetically, so halves round towards +infinity
    return saturate16((total + TAP_HALF) >> TAP_SHIFT)


def observations(words, offset):
    """Both branches' samples 73 + offset to 88 + offset, as [branch][m] = (i, q)."""
    first = FIRST_SAMPLE + offset
    samples = [branch_samples(words[first + m]) for m in range(OBSERVATIONS)]
    return [[samples[m][branch] for m in range(OBSERVATIONS)] for branch in range(BRANCHES)]


def least_squares(received, table, code):
    """Taps [branch][j] = (i, q) from the observations of both branches."""
    channels = []
    for branch in range(BRANCHES):
        taps = []
        for j in range(CHANNEL_TAPS):
            total_i = 0
            total_q = 0
            for m in range(OBSERVATIONS):
                weight = tables.coefficient(table, code, j, m)
                total_i += weight * received[branch][m][0]
                total_q += weight * received[branch][m][1]
            taps.append((round_tap(total_i), round_tap(total_q)))
        channels.append(taps)
    return channels


def energy(channels):
    return sum(i * i + q * q for taps in channels for i, q in taps)


def training_symbol(training, position):
    return 1 if (training >> (position - TRAINING_FIRST)) & 1 else -1


def noise_power(received, channels, training):
    total = 0
    for branch in range(BRANCHES):
        for m in range(OBSERVATIONS):
            error_i, error_q = received[branch][m]
            for j in range(CHANNEL_TAPS):
                symbol = training_symbol(training, FIRST_OBSERVATION + m - j)
                error_i -= symbol * channels[branch][j][0]
                error_q -= symbol * channels[branch][j][1]
            total += error_i * error_i + error_q * error_q
    return min(NOISE_LIMIT, total >> NOISE_SHIFT)


def estimate(words, training_code, table):
    """Estimate of one burst from its 156 buffer words and the table image.

    The offset with the largest tap energy over both branches wins, the
    lower offset on a tie.
    """
    training = tables.training_bits(table, training_code)
    best = None
    for offset in range(-OFFSET_RANGE, OFFSET_RANGE + 1):
        channels = least_squares(observations(words, offset), table, training_code)
        candidate = energy(channels)
        if best is None or candidate > best[0]:
            best = (candidate, offset, channels)
    _, offset, channels = best
    noise = noise_power(observations(words, offset), channels, training)
    return {
        "offset": offset,
        "training": training,
        "channel0": channels[0],
        "channel1": channels[1],
        "noise": noise,
        "energy": best[0],
    }


def cycles():
    """Cycles per burst of the RTL when neither memory stalls it and the estimate is taken at once."""
    return (
        ACCEPT_CYCLES
        + MAP_CYCLES
        + TRAINING_CYCLES
        + SEARCH_BEATS
        + SEARCH_DRAIN_CYCLES
        + RECOMPUTE_BEATS
        + RECOMPUTE_DRAIN_CYCLES
        + NOISE_BEATS
        + NOISE_DRAIN_CYCLES
        + VALID_CYCLES
    )


def latency():
    """Cycles from taking a descriptor to the first cycle with estimate_valid high."""
    return cycles() - VALID_CYCLES
