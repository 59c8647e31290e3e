"""Least-squares channel inverses and the image of the table memory (u_inverse)."""

from fractions import Fraction

from model.burst import CHANNEL_TAPS, TRAINING_FIRST, TRAINING_SEQUENCES

OBSERVATIONS = 16
FIRST_OBSERVATION = 69
COEFFICIENT_BITS = 17
COEFFICIENT_LIMIT = 32767

WORDS_PER_SEQUENCE = 56
WORDS_PER_TAP = 8
TRAINING_FIRST_WORD = 448
MAP_FIRST_WORD = 456
CARRIERS = 32
TIMESLOTS = 8
TABLE_WORDS = 512


def training_signs(code):
    """Derotated training symbols of sequence code, +1 for bit 1 and -1 for bit 0."""
    return [1 if bit else -1 for bit in TRAINING_SEQUENCES[code]]


def observation_matrix(code):
    """X[m][j]: the training symbol that tap j carries into observation m (position 69 + m)."""
    signs = training_signs(code)
    return [
        [signs[FIRST_OBSERVATION + m - j - TRAINING_FIRST] for j in range(CHANNEL_TAPS)]
        for m in range(OBSERVATIONS)
    ]


def invert(matrix):
    """Exact inverse of a square matrix of Fractions by Gauss-Jordan elimination."""
    size = len(matrix)
    rows = [list(row) + [Fraction(int(i == k)) for k in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = next(row for row in range(column, size) if rows[row][column] != 0)
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = rows[column][column]
        rows[column] = [value / scale for value in rows[column]]
        for row in range(size):
            if row != column and rows[row][column] != 0:
                factor = rows[row][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [row[size:] for row in rows]


def round_half_away(value):
    magnitude = abs(value)
    whole = int(magnitude + Fraction(1, 2))
    return whole if value >= 0 else -whole


def inverse_coefficients(code):
    """P = (X^T X)^-1 X^T of training sequence code, 7 x 16, scaled by 2^17 and rounded.

    Raises ValueError if a coefficient does not fit in 16 bits.
    """
    matrix = observation_matrix(code)
    gram = [
        [Fraction(sum(matrix[m][i] * matrix[m][k] for m in range(OBSERVATIONS))) for k in range(CHANNEL_TAPS)]
        for i in range(CHANNEL_TAPS)
    ]
    inverse = invert(gram)
    coefficients = []
    for j in range(CHANNEL_TAPS):
        row = []
        for m in range(OBSERVATIONS):
            exact = sum(inverse[j][i] * matrix[m][i] for i in range(CHANNEL_TAPS))
            value = round_half_away(exact * (1 << COEFFICIENT_BITS))
            if not -COEFFICIENT_LIMIT - 1 <= value <= COEFFICIENT_LIMIT:
                raise ValueError("coefficient %d of sequence %d tap %d does not fit 16 bits" % (m, code, j))
            row.append(value)
        coefficients.append(row)
    return coefficients


def inverse_words(code):
    """The 56 table words of one sequence, tap j at 8 j, two observations a word, even one low."""
    coefficients = inverse_coefficients(code)
    words = []
    for row in coefficients:
        for pair in range(WORDS_PER_TAP):
            low = row[2 * pair] & 0xFFFF
            high = row[2 * pair + 1] & 0xFFFF
            words.append(low | (high << 16))
    return words


def training_word(code):
    return sum(bit << index for index, bit in enumerate(TRAINING_SEQUENCES[code]))


def map_word(codes):
    """Training-sequence map word of one carrier, timeslot s in bits [4s+2:4s]."""
    word = 0
    for timeslot, code in enumerate(codes):
        if not 0 <= code < len(TRAINING_SEQUENCES):
            raise ValueError("training sequence code %d out of range" % code)
        word |= code << (4 * timeslot)
    return word


def table_image(tsc_map):
    """The 512 words of the table memory; tsc_map[carrier][timeslot] is a training sequence code."""
    if len(tsc_map) != CARRIERS or any(len(codes) != TIMESLOTS for codes in tsc_map):
        raise ValueError("the training-sequence map needs 32 carriers of 8 timeslots")
    image = []
    for code in range(len(TRAINING_SEQUENCES)):
        image.extend(inverse_words(code))
    image.extend(training_word(code) for code in range(len(TRAINING_SEQUENCES)))
    image.extend(map_word(codes) for codes in tsc_map)
    image.extend([0] * (TABLE_WORDS - len(image)))
    return image


def training_code(table, carrier, timeslot):
    return (table[MAP_FIRST_WORD + carrier] >> (4 * timeslot)) & 0x7


def coefficient(table, code, tap, observation):
    """P[tap][observation] of sequence code as stored in a table image, signed."""
    word = table[WORDS_PER_SEQUENCE * code + WORDS_PER_TAP * tap + observation // 2]
    value = (word >> (16 * (observation % 2))) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def training_bits(table, code):
    return table[TRAINING_FIRST_WORD + code] & ((1 << 26) - 1)

