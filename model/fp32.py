import struct

POS_ZERO = 0x00000000
ONE = 0x3F800000
HALF = 0x3F000000
ONE_HALF = 0x3FC00000
POS_INF = 0x7F800000
QNAN = 0x7FC00000
SIGN = 0x80000000

RSQRT_TABLE = (95, 76, 60, 46, 34, 23, 13, 4, 241, 214, 191, 171, 154, 138, 124, 112)
RSQRT_STEPS = 3


# BIT PATTERN HELPERS

def exponent_field(x):
    return (x >> 23) & 0xFF


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == POS_INF


def is_finite(x):
    return (x & 0x7F800000) != 0x7F800000


def negate(x):
    return x ^ SIGN


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def _decode(x):
    # Finite operand as (sign, significand, exponent); a subnormal reads as zero.
    field = exponent_field(x)
    if field == 0:
        return x >> 31, 0, 0
    return x >> 31, (x & 0x7FFFFF) | 0x800000, field - 150


# ROUNDING

def round_pack(sign, magnitude, exponent):
    """FP32 pattern of (-1)**sign * magnitude * 2**exponent, magnitude >= 0."""
    if magnitude == 0:
        return POS_ZERO
    excess = magnitude.bit_length() - 24
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude - (kept << excess)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += excess
        if kept >> 24:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << -excess
        exponent += excess

    # The flush tests the value rounded to 24 bits with an unbounded exponent.
    field = exponent + 150
    if field < 1:
        return POS_ZERO
    if field > 254:
        return (sign << 31) | POS_INF
    return (sign << 31) | (field << 23) | (kept & 0x7FFFFF)


# ARITHMETIC

def fma(a, b, c):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    sign_a, sig_a, exp_a = _decode(a)
    sign_b, sig_b, exp_b = _decode(b)
    sign_c, sig_c, exp_c = _decode(c)
    product_sign = sign_a ^ sign_b

    # infinite operands
    if is_inf(a) or is_inf(b):
        if (not is_inf(a) and sig_a == 0) or (not is_inf(b) and sig_b == 0):
            return QNAN
        if is_inf(c) and sign_c != product_sign:
            return QNAN
        return (product_sign << 31) | POS_INF
    if is_inf(c):
        return c

    # exact sum, then one rounding
    product = sig_a * sig_b
    exp_p = exp_a + exp_b
    if product == 0:
        exp_p = exp_c
    if sig_c == 0:
        exp_c = exp_p
    base = min(exp_p, exp_c)
    total = (product << (exp_p - base)) * (-1 if product_sign else 1)
    total += (sig_c << (exp_c - base)) * (-1 if sign_c else 1)
    return round_pack(1 if total < 0 else 0, abs(total), base)


def from_int(value):
    return round_pack(1 if value < 0 else 0, abs(int(value)), 0)


def _order(x):
    magnitude = x & 0x7FFFFFFF
    if magnitude < 0x00800000:
        return 0
    return -magnitude if x >> 31 else magnitude


def greater(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _order(a) > _order(b)


# RECIPROCAL SQUARE ROOT

def rsqrt_seed(d):
    if is_nan(d):
        return QNAN
    field = exponent_field(d)
    if field == 0:
        return POS_INF
    if d >> 31:
        return QNAN
    if field == 255:
        return POS_ZERO
    index = ((field & 1) << 3) | ((d >> 20) & 7)
    return (((380 - field) >> 1) << 23) | (RSQRT_TABLE[index] << 15)


def rsqrt(d):
    y = rsqrt_seed(d)
    h = fma(d, HALF, POS_ZERO)
    for _ in range(RSQRT_STEPS):
        t = fma(y, y, POS_ZERO)
        s = fma(negate(h), t, ONE_HALF)
        y = fma(y, s, POS_ZERO)
    return y
