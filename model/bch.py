# =============================================================================
# bch.py : extended DEC BCH component code of the staircase
# =============================================================================

import numpy as np

import gf

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
ROWS            = 128
COLUMNS         = 128
PAYLOAD_COLUMNS = 111
PARITY_COLUMNS  = 16
PARITY_COLUMN   = 127
SYNDROME_BITS   = 17

# Position of a bit inside its codeword: a polynomial exponent 0..254, or
# PARITY_POSITION for column 127 of the row part, which has no exponent.
PARITY_POSITION = 255


def column_part_exponent(row):
    return 254 - row


def row_part_exponent(column):
    return 126 - column


# -----------------------------------------------------------------------------
# Syndrome of one bit
# -----------------------------------------------------------------------------
# Packed as [7:0] S1, [15:8] S3, [16] overall parity.
def exponent_syndrome(exponent):
    return gf.alpha_power(exponent) | (gf.alpha_power(3 * exponent) << 8) | (1 << 16)


def row_bit_syndrome(column):
    if column == PARITY_COLUMN:
        return 1 << 16
    return exponent_syndrome(row_part_exponent(column))


def column_bit_syndrome(row):
    return exponent_syndrome(column_part_exponent(row))


ROW_BIT_SYNDROME    = [row_bit_syndrome(c) for c in range(COLUMNS)]
COLUMN_BIT_SYNDROME = [column_bit_syndrome(k) for k in range(ROWS)]


def _syndrome_matrix(values):
    return np.array([[(v >> b) & 1 for b in range(SYNDROME_BITS)] for v in values], dtype=np.int32)


ROW_MATRIX    = _syndrome_matrix(ROW_BIT_SYNDROME)
COLUMN_MATRIX = _syndrome_matrix(COLUMN_BIT_SYNDROME)
SYNDROME_WEIGHTS = (1 << np.arange(SYNDROME_BITS)).astype(np.int64)


def syndromes(column_part, row_part):
    # Row i of column_part is the column part of codeword i (its bit k at row k),
    # row i of row_part is the row part. Returns the 128 packed syndromes.
    bits = (column_part.astype(np.int32) @ COLUMN_MATRIX + row_part.astype(np.int32) @ ROW_MATRIX) & 1
    return bits @ SYNDROME_WEIGHTS


# -----------------------------------------------------------------------------
# Generator polynomial and systematic encoder
# -----------------------------------------------------------------------------
GENERATOR = gf.polynomial_multiply(gf.minimal_polynomial(1), gf.minimal_polynomial(3))
assert GENERATOR.bit_length() - 1 == PARITY_COLUMNS

# Info bits in codeword order: column part rows 0..127 (exponents 254..127),
# then payload columns 0..110 (exponents 126..16).
INFO_EXPONENTS = [column_part_exponent(k) for k in range(ROWS)] + \
                 [row_part_exponent(c) for c in range(PAYLOAD_COLUMNS)]


def _parity_matrix():
    # Entry [j, t]: coefficient of x^(15 - t) in x^e mod g(x), for info bit j
    # at exponent e; parity bit t sits in column 111 + t.
    matrix = np.zeros((len(INFO_EXPONENTS), PARITY_COLUMNS), dtype=np.int32)
    for j, exponent in enumerate(INFO_EXPONENTS):
        remainder = gf.polynomial_remainder(1 << exponent, GENERATOR)
        for t in range(PARITY_COLUMNS):
            matrix[j, t] = (remainder >> (PARITY_COLUMNS - 1 - t)) & 1
    return matrix


PARITY_MATRIX = _parity_matrix()


def encode_rows(column_part, payload):
    # column_part: 128 x 128 (row i = column i of the previous block),
    # payload: 128 x 111. Returns the 128 x 128 rows of the new block.
    info = np.concatenate([column_part, payload], axis=1).astype(np.int32)
    parity = (info @ PARITY_MATRIX) & 1

    rows = np.zeros((ROWS, COLUMNS), dtype=np.uint8)
    rows[:, :PAYLOAD_COLUMNS] = payload
    rows[:, PAYLOAD_COLUMNS:PARITY_COLUMN] = parity
    rows[:, PARITY_COLUMN] = (column_part.sum(axis=1) + rows[:, :PARITY_COLUMN].sum(axis=1)) & 1
    return rows


# -----------------------------------------------------------------------------
# Component decoder
# -----------------------------------------------------------------------------
def decode_syndrome(syndrome):
    # Returns the positions to flip (possibly none), or None when the
    # codeword is uncorrectable.
    s1 = syndrome & 0xFF
    s3 = (syndrome >> 8) & 0xFF
    parity = syndrome >> 16

    if s1 == 0:
        if s3 != 0:
            return None
        if parity:
            return (PARITY_POSITION,)
        return ()

    cube = gf.power(s1, 3)
    if s3 == cube:
        if parity:
            return (gf.LOG[s1],)
        return (gf.LOG[s1], PARITY_POSITION)

    if parity:
        return None

    constant = 1 ^ gf.divide(s3, cube)
    root = gf.QUADRATIC_ROOT[constant]
    if root is None:
        return None
    first = gf.multiply(s1, root)
    second = first ^ s1
    return (gf.LOG[first], gf.LOG[second])


DECODE_TABLE = [decode_syndrome(s) for s in range(1 << SYNDROME_BITS)]
