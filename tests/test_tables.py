# ============================================================================
# test_tables.py
# Conversion tables against exact references
# ============================================================================
import pathlib
import subprocess
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

from model import formats, fp16, srgb_tables

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fp16_value(h):
    exponent = (h >> 10) & 0x1F
    return Fraction((h & 0x3FF) | 0x400, 2 ** 10) * Fraction(2) ** (exponent - 15)


def nearest_is(h, exact):
    """h is the RNE FP16 of the positive value exact (no ties expected)."""
    ulp = Fraction(2) ** (((h >> 10) & 0x1F) - 25)
    below = ulp / 2 if (h & 0x3FF) else ulp / 4
    return fp16_value(h) - below < exact < fp16_value(h) + ulp / 2


def test_unorm8_decode():
    assert srgb_tables.UNORM8_DECODE[0] == 0
    for v in range(1, 256):
        assert nearest_is(srgb_tables.UNORM8_DECODE[v], Fraction(v, 255)), v


def test_srgb_decode():
    getcontext().prec = 40
    assert srgb_tables.SRGB_DECODE[0] == 0
    for v in range(1, 256):
        c = Decimal(v) / Decimal(255)
        if c <= Decimal("0.04045"):
            linear = c / Decimal("12.92")
        else:
            linear = ((c + Decimal("0.055")) / Decimal("1.055")) ** Decimal("2.4")
        assert nearest_is(srgb_tables.SRGB_DECODE[v], Fraction(linear)), v


def test_srgb_encode_within_one_code():
    getcontext().prec = 40
    for h in range(0x0400, fp16.ONE):
        x = Decimal(fp16_value(h).numerator) / Decimal(fp16_value(h).denominator)
        if x <= Decimal("0.0031308"):
            y = x * Decimal("12.92")
        else:
            y = Decimal("1.055") * x ** (Decimal(1) / Decimal("2.4")) - Decimal("0.055")
        expected = int((y * 255).to_integral_value())
        assert abs(formats.srgb_encode(h) - expected) <= 1, hex(h)


def test_srgb_encode_specials():
    assert formats.srgb_encode(0x0000) == 0
    assert formats.srgb_encode(0x03FF) == 0
    assert formats.srgb_encode(0x8000) == 0
    assert formats.srgb_encode(0xBC00) == 0
    assert formats.srgb_encode(0x7E00) == 0
    assert formats.srgb_encode(0x3C00) == 255
    assert formats.srgb_encode(0x7C00) == 255


def test_srgb_round_trip():
    # decode then encode returns every code to within one
    for v in range(256):
        assert abs(formats.srgb_encode(srgb_tables.SRGB_DECODE[v]) - v) <= 1, v


def test_generated_files_current(tmp_path):
    svh = (ROOT / "rtl" / "cb_srgb_tables.svh").read_text()
    python = (ROOT / "model" / "srgb_tables.py").read_text()
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_tables.py")], check=True,
                   capture_output=True)
    assert (ROOT / "rtl" / "cb_srgb_tables.svh").read_text() == svh
    assert (ROOT / "model" / "srgb_tables.py").read_text() == python
