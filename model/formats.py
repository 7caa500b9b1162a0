# ============================================================================
# formats.py
# Pixel pack and unpack for the three target formats
# ============================================================================
from model import fp16
from model import srgb_tables

RGBA8 = 0
SRGB = 1
RGBA16F = 2


def effective_format(code):
    # Reserved code 3 behaves as RGBA8 UNORM
    return RGBA8 if code == 3 else code


def bytes_per_pixel(fmt):
    return 8 if effective_format(fmt) == RGBA16F else 4


# ----------------------------------------------------------------------------
# sRGB encode
# ----------------------------------------------------------------------------
def srgb_encode(h):
    """Piecewise linear encode, defined in model/gen_tables.py."""
    if fp16.is_nan(h) or fp16.sign_of(h) or (h & 0x7C00) == 0:
        return 0
    if h >= fp16.ONE:
        return 255
    index = (h >> 8) & 0x3F
    step = (h >> 4) & 0xF
    code = (srgb_tables.ENCODE_BASE[index] + srgb_tables.ENCODE_SLOPE[index] * step) >> 4
    return min(255, code)


# ----------------------------------------------------------------------------
# Unpack and pack
# ----------------------------------------------------------------------------
def unpack(fmt, stored):
    """Stored pixel (int of 4 or 8 bytes) to four FP16 channels."""
    fmt = effective_format(fmt)
    if fmt == RGBA16F:
        return [(stored >> (16 * c)) & 0xFFFF for c in range(4)]
    channels = [(stored >> (8 * c)) & 0xFF for c in range(4)]
    if fmt == SRGB:
        return [srgb_tables.SRGB_DECODE[v] for v in channels[:3]] + \
               [srgb_tables.UNORM8_DECODE[channels[3]]]
    return [srgb_tables.UNORM8_DECODE[v] for v in channels]


def pack_channel(fmt, channel, h):
    fmt = effective_format(fmt)
    if fmt == RGBA16F:
        return h
    if fmt == SRGB and channel < 3:
        return srgb_encode(h)
    return fp16.pack_unorm8(h)


def pack(fmt, channels):
    width = 16 if effective_format(fmt) == RGBA16F else 8
    stored = 0
    for c, h in enumerate(channels):
        stored |= pack_channel(fmt, c, h) << (width * c)
    return stored
