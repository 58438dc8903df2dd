import numpy as np

SIGN_ONES = 0xAAB0  # constant ones of the sign-extension-free matrix, columns 8 to 23
CONSTANT_ONLY = 2   # best plain constant, for the error table only


def booth_parts(a, b):
    """Split the product of a and b (ints or int64 arrays) for the correction.

    Returns the sum of the matrix bits in columns 8 and up (in units of column 8, not yet
    wrapped to 16 bits), the number of ones in column 7, the number of nonzero digits among
    digits 0 to 3, and the negation bit of row 3.
    """
    recoded = (b & 0xFFF) << 1
    retained = SIGN_ONES
    major = 0
    nonzero = 0

    for row in range(6):
        triplet = (recoded >> (2 * row)) & 7
        digit = -2 * (triplet >> 2) + ((triplet >> 1) & 1) + (triplet & 1)
        negative = (digit < 0) * 1
        bits = ((abs(digit) * a) & 0x1FFF) ^ (negative * 0x1FFF) ^ 0x1000
        placed = bits << (2 * row)
        retained = retained + (placed >> 8)

        if row < 4:
            major = major + ((placed >> 7) & 1)
            nonzero = nonzero + (digit != 0) * 1
        else:
            retained = retained + (negative << (2 * row - 8))

        if row == 3:
            negative3 = negative

    return retained, major, nonzero, negative3


def correction(major, nonzero, negative3):
    return (2 * major + nonzero + negative3 + 1) >> 2


def to_signed16(value):
    value = value & 0xFFFF
    return value - ((value >> 15) << 16)


def booth_fw(a: int, b: int) -> int:
    """Fixed-width Booth product of 12-bit signed a and b, about a * b / 2^8."""
    if not (-2048 <= a <= 2047 and -2048 <= b <= 2047):
        raise ValueError(f"operand outside 12 bits: a={a} b={b}")
    retained, major, nonzero, negative3 = booth_parts(a, b)
    return int(to_signed16(retained + correction(major, nonzero, negative3)))


def booth_fw_array(a, b):
    """booth_fw over broadcastable integer arrays, returns int64."""
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    retained, major, nonzero, negative3 = booth_parts(a, b)
    return to_signed16(retained + correction(major, nonzero, negative3))


def error_table():
    """Error against round half up of a * b / 2^8 over all 2^24 operand pairs."""
    values = np.arange(-2048, 2048, dtype=np.int64)
    a = values[:, None]
    b = values[None, :]
    retained, major, nonzero, negative3 = booth_parts(a, b)
    reference = (a * b + 128) >> 8
    variants = {
        "truncation": 0,
        "constant": CONSTANT_ONLY,
        "adaptive": correction(major, nonzero, negative3),
    }
    table = {}
    for name, extra in variants.items():
        product = to_signed16(retained + extra)
        error = product - reference
        table[name] = {
            "mean": error.mean(),
            "mean_square": np.mean(np.square(error, dtype=np.float64)),
            "max_abs": int(np.abs(error).max()),
            "coefficient_bias": np.abs(error.mean(axis=0)).max(),
            "min_p": int(product.min()),
            "max_p": int(product.max()),
        }
    return table


if __name__ == "__main__":
    print(f"{'correction':12} {'mean':>8} {'mean sq':>8} {'max':>4} {'bias':>6} {'p range':>16}")
    for name, row in error_table().items():
        print(f"{name:12} {row['mean']:8.4f} {row['mean_square']:8.4f} {row['max_abs']:4d} "
              f"{row['coefficient_bias']:6.3f} {row['min_p']:7d} {row['max_p']:7d}")
