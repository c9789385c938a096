# =============================================================================
# gf.py : GF(2^8) arithmetic for the component code
# =============================================================================

FIELD_POLYNOMIAL = 0x11D
FIELD_ORDER      = 255

# -----------------------------------------------------------------------------
# Exponent and logarithm tables
# -----------------------------------------------------------------------------
EXP = [0] * (2 * FIELD_ORDER)
LOG = [None] * 256

value = 1
for exponent in range(FIELD_ORDER):
    EXP[exponent] = value
    EXP[exponent + FIELD_ORDER] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLYNOMIAL
del value, exponent


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def power(a, exponent):
    if a == 0:
        return 0
    return EXP[(LOG[a] * exponent) % FIELD_ORDER]


def trace(a):
    total = 0
    square = a
    for _ in range(8):
        total ^= square
        square = multiply(square, square)
    return total


# -----------------------------------------------------------------------------
# Quadratic roots
# -----------------------------------------------------------------------------
# QUADRATIC_ROOT[c] is the smaller root y of y^2 + y = c, or None when the
# trace of c is 1. The other root is y + 1.
QUADRATIC_ROOT = [None] * 256
for root in range(256):
    constant = multiply(root, root) ^ root
    if QUADRATIC_ROOT[constant] is None:
        QUADRATIC_ROOT[constant] = root
del root, constant


# -----------------------------------------------------------------------------
# Binary polynomials (bit i = coefficient of x^i)
# -----------------------------------------------------------------------------
def polynomial_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def polynomial_remainder(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def minimal_polynomial(exponent):
    # Product of (x + alpha^e) over the conjugates e, 2e, 4e, ... of exponent.
    conjugates = []
    e = exponent % FIELD_ORDER
    while e not in conjugates:
        conjugates.append(e)
        e = (2 * e) % FIELD_ORDER

    coefficients = [1]
    for e in conjugates:
        root = EXP[e]
        shifted = [0] + coefficients
        scaled = [multiply(root, c) for c in coefficients] + [0]
        coefficients = [s ^ t for s, t in zip(shifted, scaled)]

    result = 0
    for i, c in enumerate(coefficients):
        if c not in (0, 1):
            raise ValueError("minimal polynomial has a coefficient outside GF(2)")
        result |= c << i
    return result
