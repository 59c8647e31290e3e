import pytest

from model import burst, tables

CODES = range(len(burst.TRAINING_SEQUENCES))
COEFFICIENT_ONE = 1 << 17
OBSERVATION_FIRST = 69
OBSERVATIONS = 16


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def observation_matrix(code):
    """X[m][j]: training symbol (+1 or -1) seen through tap j at observation m."""
    sequence = burst.TRAINING_SEQUENCES[code]
    matrix = []
    for m in range(OBSERVATIONS):
        row = []
        for j in range(burst.CHANNEL_TAPS):
            index = OBSERVATION_FIRST + m - j - burst.TRAINING_FIRST
            row.append(1 if sequence[index] else -1)
        matrix.append(row)
    return matrix


@pytest.mark.parametrize("code", CODES)
def test_training_sequence_is_cyclic(code):
    # 16 core bits with 5 bits repeated at each end (3GPP TS 45.002, section 5.2.3)
    sequence = burst.TRAINING_SEQUENCES[code]
    assert len(sequence) == burst.TRAINING_LENGTH
    assert sequence[0:5] == sequence[16:21]
    assert sequence[21:26] == sequence[5:10]


@pytest.mark.parametrize("code", CODES)
def test_inverse_times_training_is_identity(code):
    inverse = tables.inverse_coefficients(code)
    matrix = observation_matrix(code)
    assert len(inverse) == burst.CHANNEL_TAPS
    assert all(len(row) == OBSERVATIONS for row in inverse)
    assert all(-32768 <= value <= 32767 for row in inverse for value in row)

    # every coefficient is within half an LSB, so 16 of them are within 8 LSB
    for j in range(burst.CHANNEL_TAPS):
        for i in range(burst.CHANNEL_TAPS):
            product = sum(inverse[j][m] * matrix[m][i] for m in range(OBSERVATIONS))
            expected = COEFFICIENT_ONE if i == j else 0
            assert abs(product - expected) <= OBSERVATIONS // 2, (j, i, product)


def test_table_image_layout():
    training = [[(carrier + 5 * timeslot) % 8 for timeslot in range(8)] for carrier in range(32)]
    image = tables.table_image(training)
    assert len(image) == 512
    assert all(0 <= word < 1 << 32 for word in image)

    for code in CODES:
        inverse = tables.inverse_coefficients(code)
        for j in range(burst.CHANNEL_TAPS):
            for m in range(OBSERVATIONS):
                word = image[56 * code + 8 * j + m // 2]
                assert signed16(word >> (16 * (m % 2))) == inverse[j][m]
        bits = sum(bit << index for index, bit in enumerate(burst.TRAINING_SEQUENCES[code]))
        assert image[448 + code] == bits

    for carrier, codes in enumerate(training):
        for timeslot, code in enumerate(codes):
            assert (image[456 + carrier] >> (4 * timeslot)) & 0xF == code
    assert image[488:] == [0] * 24
