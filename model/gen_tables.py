#!/usr/bin/env python3
# ============================================================================
# gen_tables.py
# Generates the colour conversion tables for RTL and model
# ============================================================================
"""Writes model/srgb_tables.py and rtl/cb_srgb_tables.svh.

Both files carry the same three tables:

* UNORM8 decode: FP16 of v/255, rounded to nearest even.
* sRGB decode: FP16 of decode(v/255), rounded to nearest even, where
  decode(c) = c/12.92 for c <= 0.04045 and ((c + 0.055)/1.055)^2.4 above.
* sRGB encode, a piecewise linear table on the FP16 input h:

  - h is NaN, negative (including -0), zero or denormal: code 0.
  - h >= 1.0 (including +infinity): code 255.
  - otherwise, with e = h[13:10] (1..14), segment = h[9:8] and
    step = h[7:4], index = {e, segment} (6 bits, entries 4..59 used):
    code = min(255, (ENCODE_BASE[index] + ENCODE_SLOPE[index] * step) >> 4).
    ENCODE_BASE is 12 bits and ENCODE_SLOPE 5 bits.  h[3:0] is ignored.

  The table is fitted so that the code is within one of
  round_half_even(255 * encode(x)) for every FP16 value, where
  encode(x) = 12.92 x for x <= 0.0031308 and 1.055 x^(1/2.4) - 0.055 above.
  The generator checks that bound over all 14,336 normal values below 1.0
  (the other cases are exact) and stops with an error if it is missed.
"""

import pathlib
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import fp16  # noqa: E402

getcontext().prec = 60

SEGMENT_BITS = 2
STEP_BITS = 4
FRACTION_BITS = 4
BASE_BITS = 12
SLOPE_BITS = 5
DROPPED_BITS = 10 - SEGMENT_BITS - STEP_BITS


# ----------------------------------------------------------------------------
# Exact references
# ----------------------------------------------------------------------------
def to_decimal(value):
    value = Fraction(value)
    return Decimal(value.numerator) / Decimal(value.denominator)


def fp16_value(h):
    mantissa, exponent = fp16.significand(h)
    return Fraction(mantissa) * Fraction(2) ** exponent


def round_fraction(value):
    """FP16 of a positive exact value, RNE."""
    value = Fraction(value)
    exponent = 0
    while value >= 2 ** (exponent + 1):
        exponent += 1
    while value < Fraction(2) ** exponent:
        exponent -= 1
    # Keep 25 bits and a sticky bit, enough for round_pack
    scaled = value * Fraction(2) ** (24 - exponent)
    mantissa = scaled.numerator // scaled.denominator
    if scaled != mantissa:
        mantissa = mantissa * 2 + 1
        return fp16.round_pack(0, mantissa, exponent - 25)
    return fp16.round_pack(0, mantissa, exponent - 24)


def round_decimal(value):
    """FP16 of a positive value known to 60 digits, checked clear of ties."""
    exact = Fraction(value)
    result = round_fraction(exact)
    mantissa, exponent = fp16.significand(result)
    ulp = Fraction(2) ** exponent
    for neighbour in (fp16_value(result) - ulp / 2, fp16_value(result) + ulp / 2):
        if abs(exact - neighbour) < Fraction(1, 10 ** 40):
            raise SystemExit("sRGB decode value too close to a tie")
    return result


def srgb_decode_exact(code):
    c = to_decimal(Fraction(code, 255))
    if c <= Decimal("0.04045"):
        return c / Decimal("12.92")
    return ((c + Decimal("0.055")) / Decimal("1.055")) ** Decimal("2.4")


def srgb_encode_exact(h):
    x = to_decimal(fp16_value(h))
    if x <= Decimal("0.0031308"):
        y = x * Decimal("12.92")
    else:
        y = Decimal("1.055") * x ** (Decimal(1) / Decimal("2.4")) - Decimal("0.055")
    return y * 255


def round_code(value):
    return int(value.to_integral_value())


# ----------------------------------------------------------------------------
# Decode tables
# ----------------------------------------------------------------------------
def build_decode():
    unorm = [0] + [round_fraction(Fraction(v, 255)) for v in range(1, 256)]
    srgb = [0] + [round_decimal(srgb_decode_exact(v)) for v in range(1, 256)]
    return unorm, srgb


# ----------------------------------------------------------------------------
# Encode table
# ----------------------------------------------------------------------------
def encode_table_code(base, slope, h):
    step = (h >> DROPPED_BITS) & ((1 << STEP_BITS) - 1)
    return min(255, (base + slope * step) >> FRACTION_BITS)


def fit_segment(values, references):
    """Least-squares line, then a small search for the fewest misses."""
    points = []
    for h in values:
        step = (h >> DROPPED_BITS) & ((1 << STEP_BITS) - 1)
        points.append((step, float(references[h]) + 0.5))
    count = len(points)
    sum_x = sum(p[0] for p in points)
    sum_y = sum(p[1] for p in points)
    sum_xx = sum(p[0] * p[0] for p in points)
    sum_xy = sum(p[0] * p[1] for p in points)
    slope = (count * sum_xy - sum_x * sum_y) / (count * sum_xx - sum_x * sum_x)
    residuals = [p[1] - slope * p[0] for p in points]
    offset = (max(residuals) + min(residuals)) / 2

    scale = 1 << FRACTION_BITS
    slope_guess = round(slope * scale)
    base_guess = round(offset * scale)
    best = None
    for slope_code in range(max(0, slope_guess - 3), slope_guess + 4):
        for base_code in range(max(0, base_guess - 8), base_guess + 9):
            errors = [abs(encode_table_code(base_code, slope_code, h) - round_code(references[h]))
                      for h in values]
            key = (max(errors), sum(1 for e in errors if e))
            if best is None or key < best[0]:
                best = (key, base_code, slope_code)
    return best[1], best[2]


def build_encode():
    references = {h: srgb_encode_exact(h) for h in range(0x0400, fp16.ONE)}
    base = [0] * 64
    slope = [0] * 64
    for exponent in range(1, 15):
        for segment in range(1 << SEGMENT_BITS):
            index = (exponent << SEGMENT_BITS) | segment
            first = (exponent << 10) | (segment << (10 - SEGMENT_BITS))
            values = range(first, first + (1 << (10 - SEGMENT_BITS)))
            base[index], slope[index] = fit_segment(values, references)
            if base[index] >= 1 << BASE_BITS or slope[index] >= 1 << SLOPE_BITS:
                raise SystemExit(f"encode entry {index} does not fit its field")
    return base, slope, references


def encode(base, slope, h):
    if fp16.is_nan(h) or fp16.sign_of(h) or (h & 0x7C00) == 0:
        return 0
    if h >= fp16.ONE:
        return 255
    index = (h >> (10 - SEGMENT_BITS)) & 0x3F
    return encode_table_code(base[index], slope[index], h)


def check_encode(base, slope, references):
    misses = 0
    for h in range(0x0400, fp16.ONE):
        error = abs(encode(base, slope, h) - round_code(references[h]))
        if error > 1:
            raise SystemExit(f"encode of {h:04x} is {error} codes off")
        misses += error
    return misses


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------
def python_tuple(name, values, digits):
    lines = [f"{name} = ("]
    for start in range(0, len(values), 8):
        row = ", ".join(f"0x{v:0{digits}X}" for v in values[start:start + 8])
        lines.append(f"    {row},")
    lines.append(")")
    return "\n".join(lines)


def write_python(path, unorm, srgb, base, slope):
    text = [
        "# " + "=" * 76,
        "# srgb_tables.py",
        "# Colour conversion tables, generated",
        "# " + "=" * 76,
        "# Generated by model/gen_tables.py. Do not edit.",
        "",
        f"SEGMENT_BITS = {SEGMENT_BITS}",
        f"STEP_BITS = {STEP_BITS}",
        f"FRACTION_BITS = {FRACTION_BITS}",
        "",
        python_tuple("UNORM8_DECODE", unorm, 4),
        "",
        python_tuple("SRGB_DECODE", srgb, 4),
        "",
        python_tuple("ENCODE_BASE", base, 3),
        "",
        python_tuple("ENCODE_SLOPE", slope, 2),
        "",
    ]
    path.write_text("\n".join(text))


def sv_rom(name, width, values, digits, per_line=8):
    """A constant vector with entry 0 in the low bits, and a slice of it."""
    entries = len(values)
    lines = [f"  {name} = {{"]
    codes = [f"{width}'h{value:0{digits}X}" for value in reversed(values)]
    for start in range(0, entries, per_line):
        tail = "," if start + per_line < entries else ""
        lines.append("    " + ", ".join(codes[start:start + per_line]) + tail)
    lines.append("  };")
    return lines


def sv_table(name, argument, width, values, digits):
    lines = [f"function automatic logic [{width - 1}:0] {name}(input logic [7:0] {argument});"]
    lines.append(f"  logic [{len(values) * width - 1}:0] rom;")
    lines += sv_rom("rom", width, values, digits)
    lines.append(f"  {name} = rom[{argument} * {width} +: {width}];")
    lines.append("endfunction")
    return lines


def write_sv(path, unorm, srgb, base, slope):
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// cb_srgb_tables.svh",
        "// Colour conversion functions, generated",
        rule,
        "// Generated by model/gen_tables.py. Do not edit.",
        "",
        "// UNORM8 decode",
    ]
    lines += sv_table("unorm8_decode", "v", 16, unorm, 4)
    lines += ["", "// sRGB decode"]
    lines += sv_table("srgb_decode", "v", 16, srgb, 4)
    lines += [
        "",
        "// sRGB encode",
        "function automatic logic [7:0] srgb_encode(input logic [15:0] h);",
        f"  logic [{BASE_BITS - 1}:0] base;",
        f"  logic [{SLOPE_BITS - 1}:0] slope;",
        f"  logic [{BASE_BITS}:0] sum;",
        f"  logic [{64 * BASE_BITS - 1}:0] base_rom;",
        f"  logic [{64 * SLOPE_BITS - 1}:0] slope_rom;",
    ]
    base_rows = [base[index] if 4 <= index < 60 else 0 for index in range(64)]
    slope_rows = [slope[index] if 4 <= index < 60 else 0 for index in range(64)]
    lines += sv_rom("base_rom", BASE_BITS, base_rows, 3)
    lines += sv_rom("slope_rom", SLOPE_BITS, slope_rows, 2)
    lines += [
        f"  base = base_rom[h[13:8] * {BASE_BITS} +: {BASE_BITS}];",
        f"  slope = slope_rom[h[13:8] * {SLOPE_BITS} +: {SLOPE_BITS}];",
        f"  sum = {{1'b0, base}} + {BASE_BITS + 1}'(slope * h[7:4]);",
        "  if (h[15] || h[14:10] == 5'd0)",
        "    srgb_encode = 8'd0;",
        "  else if (h[14:10] == 5'd31 && h[9:0] != 10'd0)",
        "    srgb_encode = 8'd0;",
        "  else if (h[14:10] >= 5'd15)",
        "    srgb_encode = 8'd255;",
        "  else if (sum[12])",
        "    srgb_encode = 8'd255;",
        "  else",
        "    srgb_encode = sum[11:4];",
        "endfunction",
        "",
    ]
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    unorm, srgb = build_decode()
    base, slope, references = build_encode()
    misses = check_encode(base, slope, references)
    write_python(ROOT / "model" / "srgb_tables.py", unorm, srgb, base, slope)
    write_sv(ROOT / "rtl" / "cb_srgb_tables.svh", unorm, srgb, base, slope)
    print(f"sRGB encode: {misses} of {fp16.ONE - 0x0400} normal inputs one code off")


if __name__ == "__main__":
    main()
