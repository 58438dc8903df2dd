import numpy as np
import pytest

from model.booth import booth_fw, booth_fw_array

VALUES = np.arange(-2048, 2048, dtype=np.int64)
POWERS = [1 << k for k in range(11)]
CORNERS = sorted(
    [-2048, -2047, -2046, -1366, -1025, 0, 1023, 1365, 2046, 2047]
    + POWERS
    + [-power for power in POWERS]
)


def matrix_product(a, b):
    """Bit-level reference: sum of the retained matrix columns plus the correction."""
    a_bits = [(a >> j) & 1 for j in range(12)] + [(a >> 11) & 1]
    b_bits = [np.zeros_like(b)] + [(b >> j) & 1 for j in range(12)]
    shape = np.broadcast_shapes(a.shape, b.shape)
    columns = {column: np.zeros(shape, dtype=np.int64) for column in range(8, 24)}
    major = np.zeros(shape, dtype=np.int64)
    nonzero = np.zeros(b.shape, dtype=np.int64)

    # constant ones that replace the sign extension of every row
    sign_constant = (-sum(1 << (12 + 2 * row) for row in range(6))) % (1 << 24)
    for column in range(8, 24):
        columns[column] += (sign_constant >> column) & 1

    for row in range(6):
        low, middle, high = b_bits[2 * row], b_bits[2 * row + 1], b_bits[2 * row + 2]
        one = middle ^ low
        two = (high & (1 - middle) & (1 - low)) | ((1 - high) & middle & low)
        negative = high & (1 - (middle & low))

        for j in range(13):
            shifted = a_bits[j - 1] if j > 0 else 0
            bit = ((one & a_bits[j]) | (two & shifted)) ^ negative
            if j == 12:
                bit = 1 - bit
            column = 2 * row + j
            if column >= 8:
                columns[column] += bit
            elif column == 7:
                major += bit

        if 2 * row >= 8:
            columns[2 * row] += negative
        if row < 4:
            nonzero += one | two
        if row == 3:
            negative3 = negative

    total = (2 * major + nonzero + negative3 + 1) >> 2
    for column, count in columns.items():
        total = total + (count << (column - 8))
    total &= 0xFFFF
    return np.where(total >= 0x8000, total - 0x10000, total)


@pytest.fixture(scope="module")
def exhaustive():
    return booth_fw_array(VALUES[:, None], VALUES[None, :])


def test_scalar_matches_array_on_corners():
    for corner in CORNERS:
        row = booth_fw_array(corner, VALUES)
        column = booth_fw_array(VALUES, corner)
        assert [booth_fw(corner, int(value)) for value in VALUES] == row.tolist()
        assert [booth_fw(int(value), corner) for value in VALUES] == column.tolist()


def test_scalar_matches_array_on_random_pairs():
    generator = np.random.default_rng(20240611)
    a = generator.integers(-2048, 2048, 200_000)
    b = generator.integers(-2048, 2048, 200_000)
    expected = booth_fw_array(a, b).tolist()
    assert [booth_fw(int(x), int(y)) for x, y in zip(a, b)] == expected


def test_scalar_rejects_wide_operands():
    with pytest.raises(ValueError):
        booth_fw(2048, 0)
    with pytest.raises(ValueError):
        booth_fw(0, -2049)


def test_matrix_matches_model_exhaustively(exhaustive):
    b = VALUES[None, :]
    for start in range(0, 4096, 512):
        a = VALUES[start:start + 512, None]
        reference = matrix_product(a, b)
        mismatches = np.argwhere(reference != exhaustive[start:start + 512])
        assert mismatches.size == 0, f"first mismatch at a, b index {mismatches[0]}"


def test_error_statistics(exhaustive):
    exact = VALUES[:, None] * VALUES[None, :]
    error = exhaustive - ((exact + 128) >> 8)
    assert abs(error.mean()) < 0.05
    assert np.mean(np.square(error, dtype=np.float64)) < 0.19
    assert np.abs(error).max() == 1
    assert np.abs(error.mean(axis=0)).max() <= 0.5
    assert exhaustive.min() == -16376
    assert exhaustive.max() == 16384


def test_zero_operands(exhaustive):
    assert not exhaustive[:, 2048].any()
    assert np.abs(exhaustive[2048, :]).max() == 1
