# ============================================================================
# fp16.py
# Bit-exact FP16 arithmetic and format conversion
# ============================================================================
"""FP16 values are plain integers holding the 16-bit pattern.

Every operation flushes denormal inputs to a zero of the same sign, rounds
to nearest even, and flushes a result to a signed zero when its magnitude,
after rounding to 11 significant bits with an unbounded exponent, is below
2^-14.  A rounded magnitude of 2^16 or more becomes infinity.  Every NaN
result is 0x7E00.
"""

NAN = 0x7E00
POS_INF = 0x7C00
NEG_INF = 0xFC00
ONE = 0x3C00
ZERO = 0x0000


# ----------------------------------------------------------------------------
# Field access
# ----------------------------------------------------------------------------
def sign_of(h):
    return (h >> 15) & 1


def is_nan(h):
    return (h & 0x7C00) == 0x7C00 and (h & 0x03FF) != 0


def is_inf(h):
    return (h & 0x7FFF) == 0x7C00


def flush_input(h):
    """Denormal to zero of the same sign."""
    if (h & 0x7C00) == 0:
        return h & 0x8000
    return h


def significand(h):
    """Integer significand and exponent of a finite normal value."""
    exponent = (h >> 10) & 0x1F
    return (h & 0x3FF) | 0x400, exponent - 25


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------
def round_pack(sign, mantissa, exponent):
    """Round sign * mantissa * 2^exponent (mantissa > 0) to FP16."""
    shift = mantissa.bit_length() - 11
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 0x800:
            kept = 0x400
            shift += 1
    else:
        kept = mantissa << -shift
    unbiased = exponent + shift + 10
    if unbiased > 15:
        return (sign << 15) | 0x7C00
    if unbiased < -14:
        return sign << 15
    return (sign << 15) | ((unbiased + 15) << 10) | (kept - 0x400)


# ----------------------------------------------------------------------------
# FP32 to FP16
# ----------------------------------------------------------------------------
def from_fp32(bits, clamp_unit=False):
    """Convert an FP32 pattern, optionally clamping to [0, 1] first."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if exponent == 0xFF and fraction != 0:
        return ZERO if clamp_unit else NAN
    if clamp_unit:
        if sign or exponent == 0:
            return ZERO
        if exponent >= 127:
            return ONE
    if exponent == 0xFF:
        return (sign << 15) | 0x7C00
    if exponent == 0:
        return sign << 15
    return round_pack(sign, fraction | 0x800000, exponent - 150)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def mul(a, b):
    a = flush_input(a)
    b = flush_input(b)
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return NAN

    a_zero = (a & 0x7FFF) == 0
    b_zero = (b & 0x7FFF) == 0
    if is_inf(a) or is_inf(b):
        if a_zero or b_zero:
            return NAN
        return (sign << 15) | 0x7C00
    if a_zero or b_zero:
        return sign << 15

    a_mant, a_exp = significand(a)
    b_mant, b_exp = significand(b)
    return round_pack(sign, a_mant * b_mant, a_exp + b_exp)


def add(a, b):
    a = flush_input(a)
    b = flush_input(b)
    if is_nan(a) or is_nan(b):
        return NAN

    if is_inf(a) and is_inf(b):
        return a if a == b else NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    a_zero = (a & 0x7FFF) == 0
    b_zero = (b & 0x7FFF) == 0
    if a_zero and b_zero:
        return a & b & 0x8000
    if a_zero:
        return b
    if b_zero:
        return a

    a_mant, a_exp = significand(a)
    b_mant, b_exp = significand(b)
    low = min(a_exp, b_exp)
    a_val = a_mant << (a_exp - low)
    b_val = b_mant << (b_exp - low)
    if sign_of(a):
        a_val = -a_val
    if sign_of(b):
        b_val = -b_val
    total = a_val + b_val
    if total == 0:
        return ZERO
    return round_pack(1 if total < 0 else 0, abs(total), low)


def sub(a, b):
    if is_nan(b):
        return NAN
    return add(a, b ^ 0x8000)


def _order_key(h):
    # Sign-magnitude order, so -0 sorts below +0
    if h & 0x8000:
        return -(h & 0x7FFF) - 1
    return h & 0x7FFF


def minimum(a, b):
    a = flush_input(a)
    b = flush_input(b)
    if is_nan(a) or is_nan(b):
        return NAN
    return a if _order_key(a) <= _order_key(b) else b


def maximum(a, b):
    a = flush_input(a)
    b = flush_input(b)
    if is_nan(a) or is_nan(b):
        return NAN
    return a if _order_key(a) >= _order_key(b) else b


# ----------------------------------------------------------------------------
# UNORM8 pack
# ----------------------------------------------------------------------------
def pack_unorm8(h):
    """Clamp to [0, 1] (NaN to 0) and round x * 255 half to even."""
    h = flush_input(h)
    if is_nan(h) or sign_of(h) or (h & 0x7FFF) == 0:
        return 0
    if h >= ONE:
        return 255
    mantissa, exponent = significand(h)
    scaled = mantissa * 255
    shift = -exponent
    kept = scaled >> shift
    rest = scaled & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    return kept
