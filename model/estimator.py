"""Channel estimator: timing search by correlation, least-squares taps of both branches and noise power."""

from model import tables
from model.burst import CHANNEL_TAPS, OFFSET_RANGE, TRAINING_FIRST

OBSERVATIONS = tables.OBSERVATIONS
FIRST_OBSERVATION = tables.FIRST_OBSERVATION
BRANCHES = 2
OFFSETS = 2 * OFFSET_RANGE + 1

# sample of observation 0 at offset 0: position 69 sits at sample 69 + 4
FIRST_SAMPLE = FIRST_OBSERVATION + 4

# correlations reach 2^19 in magnitude and are squared as 16-bit values
SEARCH_SHIFT = 5
SEARCH_HALF = 1 << (SEARCH_SHIFT - 1)

TAP_SHIFT = tables.COEFFICIENT_BITS
TAP_HALF = 1 << (TAP_SHIFT - 1)

# mean over 32 residuals, then 2^-8
NOISE_SHIFT = 5 + 8
NOISE_LIMIT = 0xFFFF

# the search slides a window of lags over the burst: every pass reads 16
# samples and adds one lag, and lags enter six offsets before the first one
SEARCH_PASSES = OFFSETS + CHANNEL_TAPS - 1
SEARCH_READS = SEARCH_PASSES * OBSERVATIONS

# taps go in pairs, and both taps of a pair use each sample read
LEAST_SQUARES_GROUPS = (CHANNEL_TAPS + 1) // 2
LEAST_SQUARES_BEATS = CHANNEL_TAPS * OBSERVATIONS * BRANCHES
LEAST_SQUARES_READS = LEAST_SQUARES_GROUPS * OBSERVATIONS
NOISE_BEATS_PER_OBSERVATION = CHANNEL_TAPS + 1
NOISE_READS = OBSERVATIONS

# cycles of the RTL from taking a descriptor to taking the next one, with
# both memories granted at once and the estimate taken as soon as it is valid
ACCEPT_CYCLES = 1
MAP_CYCLES = 3
TRAINING_CYCLES = 1
SEARCH_DRAIN_CYCLES = 23
LEAST_SQUARES_DRAIN_CYCLES = 7
NOISE_FIRST_READ_CYCLES = 3
NOISE_DRAIN_CYCLES = 6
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


def training_symbol(training, position):
    return 1 if (training >> (position - TRAINING_FIRST)) & 1 else -1


def correlations(received, training):
    """c[branch][j] = (i, q): the observations correlated with the training symbols that tap j carries."""
    result = []
    for branch in range(BRANCHES):
        taps = []
        for j in range(CHANNEL_TAPS):
            total_i = 0
            total_q = 0
            for m in range(OBSERVATIONS):
                symbol = training_symbol(training, FIRST_OBSERVATION + m - j)
                total_i += symbol * received[branch][m][0]
                total_q += symbol * received[branch][m][1]
            taps.append((total_i, total_q))
        result.append(taps)
    return result


def search_value(correlation):
    # the exact correlation rounded to 16 bits, halves towards +infinity
    return (correlation + SEARCH_HALF) >> SEARCH_SHIFT


def search_energy(values):
    """Sum of the squares of every rounded correlation part, exact."""
    total = 0
    for taps in values:
        for i, q in taps:
            total += search_value(i) ** 2 + search_value(q) ** 2
    return total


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


def search(words, training):
    """Offset whose correlation energy is largest, the lower offset on a tie, and that energy."""
    best = None
    for offset in range(-OFFSET_RANGE, OFFSET_RANGE + 1):
        candidate = search_energy(correlations(observations(words, offset), training))
        if best is None or candidate > best[1]:
            best = (offset, candidate)
    return best


def estimate(words, training_code, table):
    """Estimate of one burst from its 156 buffer words and the table image.

    The energy field is the search energy of the kept offset.
    """
    training = tables.training_bits(table, training_code)
    offset, search_total = search(words, training)
    received = observations(words, offset)
    channels = least_squares(received, table, training_code)
    noise = noise_power(received, channels, training)
    return {
        "offset": offset,
        "training": training,
        "channel0": channels[0],
        "channel1": channels[1],
        "noise": noise,
        "energy": search_total,
    }


def least_squares_offset(words, training_code, table):
    """Offset that the largest least-squares tap energy would choose, the lower offset on a tie."""
    best = None
    for offset in range(-OFFSET_RANGE, OFFSET_RANGE + 1):
        candidate = energy(least_squares(observations(words, offset), table, training_code))
        if best is None or candidate > best[1]:
            best = (offset, candidate)
    return best[0]


def buffer_reads():
    return SEARCH_READS + LEAST_SQUARES_READS + NOISE_READS


def table_reads():
    # map word, training word, and an inverse word for every tap and observation
    return 2 + CHANNEL_TAPS * OBSERVATIONS


def cycles():
    """Cycles per burst of the RTL when neither memory stalls it and the estimate is taken at once."""
    return (
        ACCEPT_CYCLES
        + MAP_CYCLES
        + TRAINING_CYCLES
        + SEARCH_READS
        + SEARCH_DRAIN_CYCLES
        + LEAST_SQUARES_BEATS
        + LEAST_SQUARES_DRAIN_CYCLES
        + NOISE_FIRST_READ_CYCLES
        + OBSERVATIONS * NOISE_BEATS_PER_OBSERVATION
        + NOISE_DRAIN_CYCLES
        + VALID_CYCLES
    )


def latency():
    """Cycles from taking a descriptor to the first cycle with estimate_valid high."""
    return cycles() - VALID_CYCLES
