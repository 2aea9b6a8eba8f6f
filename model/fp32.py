import struct

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
SIGN_BIT = 0x80000000


# FIELDS

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & 0x7FFFFF


def flush(x):
    if exponent_of(x) == 0:
        return x & SIGN_BIT
    return x


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_inf(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_zero(x):
    return exponent_of(x) == 0


def negate(x):
    return x ^ SIGN_BIT


def infinity(sign):
    return (sign << 31) | 0x7F800000


def zero(sign):
    return sign << 31


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(x):
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


# ROUNDING

def round_pack(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale once to FP32, then flush or saturate."""
    length = magnitude.bit_length()
    if length > 24:
        drop = length - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                drop += 1
        scale += drop
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length
    biased = scale + 23 + 127
    if biased >= 255:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def unpack(x):
    """Signed integer significand and scale of a finite, flushed operand."""
    if exponent_of(x) == 0:
        return 0, 0
    significand = fraction_of(x) | (1 << 23)
    if sign_of(x):
        significand = -significand
    return significand, exponent_of(x) - 127 - 23


# OPERATIONS

def fma(a, b, c):
    a = flush(a)
    b = flush(b)
    c = flush(c)
    product_sign = sign_of(a) ^ sign_of(b)

    # Specials
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and (is_zero(a) or is_zero(b)):
        return QUIET_NAN
    if product_inf and is_inf(c) and sign_of(c) != product_sign:
        return QUIET_NAN
    if product_inf:
        return infinity(product_sign)
    if is_inf(c):
        return c

    # Exact sum
    a_significand, a_scale = unpack(a)
    b_significand, b_scale = unpack(b)
    c_significand, c_scale = unpack(c)
    product = a_significand * b_significand
    product_scale = a_scale + b_scale
    low = min(product_scale, c_scale)
    total = (product << (product_scale - low)) + (c_significand << (c_scale - low))

    if total == 0:
        both_negative_zeros = product == 0 and c_significand == 0 and product_sign == 1 and sign_of(c) == 1
        return NEGATIVE_ZERO if both_negative_zeros else POSITIVE_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), low)


def mul(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def add(a, b):
    return fma(ONE, a, b)


def sub(a, b):
    return fma(ONE, a, negate(b))


def int_to_float(value):
    if value == 0:
        return POSITIVE_ZERO
    return round_pack(1 if value < 0 else 0, abs(value), 0)


# RECIPROCAL

def seed_entry(index):
    """K[index] = floor(2**22 / (64 + index) + 1/2), from 65536 down to 32768."""
    return (2 ** 23 + 64 + index) // (2 * (64 + index))


def seed_difference(index):
    """D[index] = K[index] - K[index + 1], from 1008 down to 258."""
    return seed_entry(index) - seed_entry(index + 1)


def seed_significand(fraction):
    """q, the seed in units of 2**(-16-E), interpolated in the segment fraction[22:17]."""
    index = fraction >> 17
    position = (fraction >> 7) & 0x3FF
    return seed_entry(index) - ((seed_difference(index) * position) >> 10)


def recip_seed(divisor):
    divisor = flush(divisor)
    if is_zero(divisor) or exponent_of(divisor) == 0xFF:
        return POSITIVE_ZERO
    sign = sign_of(divisor)
    significand = seed_significand(fraction_of(divisor))

    # q is 2**16 or has bit 15 set, so the seed is exact. Below 2**-126 it flushes.
    seed_exponent = 253 - exponent_of(divisor) + (significand >> 16)
    if seed_exponent <= 0:
        return zero(sign)
    return (sign << 31) | (seed_exponent << 23) | ((significand & 0x7FFF) << 8)


def recip(divisor):
    seed = recip_seed(divisor)
    error = fma(negate(divisor), seed, ONE)
    return fma(seed, error, seed)
