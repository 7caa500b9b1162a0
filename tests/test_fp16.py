# ============================================================================
# test_fp16.py
# FP16 arithmetic against exact rational values
# ============================================================================
import random
import struct
from fractions import Fraction

import pytest

from model import fp16

MIN_NORMAL = Fraction(1, 2 ** 14)
OVERFLOW = Fraction(2 ** 16)


# ----------------------------------------------------------------------------
# Exact oracle
# ----------------------------------------------------------------------------
def value(h):
    """Exact value after input flushing, or None for NaN, or +-inf."""
    exponent = (h >> 10) & 0x1F
    mantissa = h & 0x3FF
    negative = bool(h & 0x8000)
    if exponent == 0x1F:
        if mantissa:
            return None
        return float("-inf") if negative else float("inf")
    if exponent == 0:
        return (Fraction(0), negative)
    magnitude = Fraction(mantissa | 0x400, 2 ** 10) * Fraction(2) ** (exponent - 15)
    return (-magnitude if negative else magnitude, negative)


def oracle_round(exact, negative_zero=False):
    """RNE to 11 bits, flush below 2^-14 after rounding, infinity at 2^16."""
    if exact == 0:
        return 0x8000 if negative_zero else 0x0000
    sign = 0x8000 if exact < 0 else 0
    magnitude = abs(exact)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 10)
    quotient = magnitude / ulp
    whole = quotient.numerator // quotient.denominator
    remainder = quotient - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * ulp
    if rounded >= OVERFLOW:
        return sign | 0x7C00
    if rounded < MIN_NORMAL:
        return sign
    exponent = 0
    while rounded >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while rounded < Fraction(2) ** exponent:
        exponent -= 1
    fraction = rounded / Fraction(2) ** exponent - 1
    return sign | ((exponent + 15) << 10) | int(fraction * 1024)


def oracle_mul(a, b):
    va, vb = value(a), value(b)
    if va is None or vb is None:
        return fp16.NAN
    negative = bool((a ^ b) & 0x8000)
    a_inf = isinstance(va, float)
    b_inf = isinstance(vb, float)
    if a_inf or b_inf:
        if (not a_inf and va[0] == 0) or (not b_inf and vb[0] == 0):
            return fp16.NAN
        return 0xFC00 if negative else 0x7C00
    return oracle_round(va[0] * vb[0], negative_zero=negative)


def oracle_add(a, b):
    va, vb = value(a), value(b)
    if va is None or vb is None:
        return fp16.NAN
    a_inf = isinstance(va, float)
    b_inf = isinstance(vb, float)
    if a_inf and b_inf:
        return a if va == vb else fp16.NAN
    if a_inf:
        return a
    if b_inf:
        return b
    total = va[0] + vb[0]
    both_negative_zero = va[0] == 0 and vb[0] == 0 and va[1] and vb[1]
    return oracle_round(total, negative_zero=both_negative_zero)


def oracle_compare(a, b, pick_max):
    va, vb = value(a), value(b)
    if va is None or vb is None:
        return fp16.NAN
    flushed_a = fp16.flush_input(a)
    flushed_b = fp16.flush_input(b)

    def key(v, h):
        number = v if isinstance(v, float) else float(v[0]) if v[0] != 0 else 0.0
        return (number, 0 if h & 0x8000 else 1)

    ka, kb = key(va, flushed_a), key(vb, flushed_b)
    if pick_max:
        return flushed_a if ka >= kb else flushed_b
    return flushed_a if ka <= kb else flushed_b


# ----------------------------------------------------------------------------
# Operand sets
# ----------------------------------------------------------------------------
EDGES = [
    0x0000, 0x8000, 0x0001, 0x03FF, 0x8001, 0x83FF, 0x0400, 0x8400, 0x0401,
    0x07FF, 0x3BFF, 0x3C00, 0x3C01, 0xBC00, 0x3800, 0x4000, 0x7BFF, 0xFBFF,
    0x7C00, 0xFC00, 0x7E00, 0x7C01, 0xFE00, 0xFFFF, 0x1400, 0x1401, 0x5BFF,
    0x5C00, 0x2E66, 0x3555, 0x0C00, 0x13FF,
]


def random_pairs(count, seed):
    generator = random.Random(seed)
    pairs = [(a, b) for a in EDGES for b in EDGES]
    for _ in range(count):
        a = generator.getrandbits(16)
        choice = generator.random()
        if choice < 0.3:
            b = generator.getrandbits(16)
        elif choice < 0.6:
            # close exponents, for cancellation and carries
            b = (a & 0xFC00) ^ generator.choice((0, 0x8000)) | generator.getrandbits(10)
            b = (b + generator.randint(-0x800, 0x800)) & 0xFFFF
        elif choice < 0.8:
            # products near the underflow and overflow edges
            b = ((generator.randint(0, 30) << 10) | generator.getrandbits(10)) ^ (a & 0x8000)
        else:
            b = a ^ 0x8000 if generator.random() < 0.5 else a
        pairs.append((a, b))
    return pairs


PAIRS = random_pairs(25000, 1)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_mul():
    for a, b in PAIRS:
        assert fp16.mul(a, b) == oracle_mul(a, b), (hex(a), hex(b))


def test_add():
    for a, b in PAIRS:
        assert fp16.add(a, b) == oracle_add(a, b), (hex(a), hex(b))


def test_sub():
    for a, b in PAIRS:
        expected = fp16.NAN if fp16.is_nan(b) else oracle_add(a, b ^ 0x8000)
        assert fp16.sub(a, b) == expected, (hex(a), hex(b))


def test_min_max():
    for a, b in PAIRS:
        assert fp16.minimum(a, b) == oracle_compare(a, b, False), (hex(a), hex(b))
        assert fp16.maximum(a, b) == oracle_compare(a, b, True), (hex(a), hex(b))


def test_special_cases():
    assert fp16.mul(0x7C00, 0x0000) == fp16.NAN
    assert fp16.mul(0x7C00, 0x0001) == fp16.NAN
    assert fp16.add(0x7C00, 0xFC00) == fp16.NAN
    assert fp16.sub(0x7C00, 0x7C00) == fp16.NAN
    assert fp16.add(0x8000, 0x8000) == 0x8000
    assert fp16.add(0x3C00, 0xBC00) == 0x0000
    assert fp16.mul(0x0400, 0x3800) == 0x0000
    assert fp16.mul(0x8400, 0x3800) == 0x8000
    assert fp16.mul(0x7BFF, 0x3C01) == 0x7C00
    assert fp16.minimum(0x8000, 0x0000) == 0x8000
    assert fp16.maximum(0x8001, 0x0000) == 0x0000


# ----------------------------------------------------------------------------
# FP32 conversion
# ----------------------------------------------------------------------------
def fp32_value(bits):
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def oracle_from_fp32(bits, clamp_unit):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    negative = bool(bits >> 31)
    if exponent == 0xFF and fraction:
        return 0 if clamp_unit else fp16.NAN
    if exponent == 0xFF:
        if clamp_unit:
            return 0 if negative else fp16.ONE
        return 0xFC00 if negative else 0x7C00
    exact = Fraction(0) if exponent == 0 else fp32_value(bits)
    if clamp_unit:
        exact = min(max(exact, Fraction(0)), Fraction(1))
        return oracle_round(exact)
    return oracle_round(exact, negative_zero=negative)


def fp32_operands(count, seed):
    generator = random.Random(seed)
    values = [0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x80400000,
              0x00800000, 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3F800001,
              0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F7FFFFF,
              0x477FE000, 0x477FEFFF, 0x477FF000, 0x38800000, 0x387FFFFF,
              0x387FF000, 0x387FEFFF, 0x3B800000, 0x3F000000, 0x3EFFFFFF]
    for _ in range(count):
        choice = generator.random()
        if choice < 0.4:
            values.append(generator.getrandbits(32))
        elif choice < 0.8:
            # exponents that land in or next to the FP16 range
            exponent = generator.randint(97, 145)
            values.append((generator.getrandbits(1) << 31) | (exponent << 23)
                          | generator.getrandbits(23))
        else:
            # values next to an FP16 rounding tie
            exponent = generator.randint(100, 143)
            tie = generator.getrandbits(10) << 13 | 0x1000
            nudge = generator.choice((-1, 0, 1))
            values.append((exponent << 23) | ((tie + nudge) & 0x7FFFFF))
    return values


@pytest.mark.parametrize("clamp_unit", [False, True])
def test_from_fp32(clamp_unit):
    for bits in fp32_operands(30000, 2):
        assert fp16.from_fp32(bits, clamp_unit) == oracle_from_fp32(bits, clamp_unit), hex(bits)


# ----------------------------------------------------------------------------
# UNORM8 pack
# ----------------------------------------------------------------------------
def oracle_unorm8(h):
    v = value(h)
    if v is None:
        return 0
    if isinstance(v, float):
        return 255 if v > 0 else 0
    x = min(max(v[0], Fraction(0)), Fraction(1)) * 255
    whole = x.numerator // x.denominator
    remainder = x - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def test_unorm8_pack_exhaustive():
    for h in range(0x10000):
        assert fp16.pack_unorm8(h) == oracle_unorm8(h), hex(h)


def test_unorm8_specials():
    # 0.5 is the only FP16 value whose product with 255 is a tie
    assert fp16.pack_unorm8(0x3800) == 128
    assert fp16.pack_unorm8(0x3C00) == 255
    assert fp16.pack_unorm8(0xFC00) == 0
    assert fp16.pack_unorm8(0x7C00) == 255
    assert fp16.pack_unorm8(0x7E00) == 0
