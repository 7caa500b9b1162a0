# ============================================================================
# test_model.py
# Hand-worked cases for the slice model
# ============================================================================
import pathlib
import struct

import pytest

from model import fp16, stimulus
from model import slice as cb

ROOT = pathlib.Path(__file__).resolve().parent.parent
COLOR = 0x01_0000_0000
FMASK = 0x02_0000_0000
CMASK = 0x03_0000_0000


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def half(value):
    return fp16.from_fp32(fp32(value))


def configure(model, target=0, fmt=0, samples_log2=2, fragments_log2=2, blend=0xF0000000,
              logic=0, clear=(0, 0, 0, 0), width=2, height=2):
    words = [COLOR & 0xFFFFFFFF, COLOR >> 32, FMASK & 0xFFFFFFFF, FMASK >> 32,
             CMASK & 0xFFFFFFFF, CMASK >> 32, width | height << 16,
             fmt | samples_log2 << 4 | fragments_log2 << 8, blend, logic,
             clear[0] | clear[1] << 16, clear[2] | clear[3] << 16, 0, 0]
    for word, value in enumerate(words):
        model.reg_write(0x100 + 0x40 * target + 4 * word, value)


def not_cleared_image(tiles=4, code=0x4):
    value = 0
    for tile in range(tiles):
        value |= code << (4 * tile)
    return {CMASK: value.to_bytes(8, "little") + bytes(24)}


def ops(pairs):
    return [(op.src_frag, op.dst_frag, op.fresh) for op in pairs]


# ----------------------------------------------------------------------------
# Fragment allocation
# ----------------------------------------------------------------------------
def test_in_place():
    pointers, result = cb.allocate([0, 0, 0, 0], 0xF, 4, 4, False, False)
    assert pointers == [0, 0, 0, 0]
    assert ops(result) == [(0, 0, False)]


def test_split_takes_lowest_free_slot():
    pointers, result = cb.allocate([0, 0, 0, 0], 0x3, 4, 4, False, False)
    assert pointers == [1, 1, 0, 0]
    assert ops(result) == [(0, 1, False)]


def test_two_splits_in_fragment_order():
    pointers, result = cb.allocate([1, 1, 0, 0], 0x6, 4, 4, False, False)
    assert pointers == [1, 3, 2, 0]
    assert ops(result) == [(0, 2, False), (1, 3, False)]


def test_eqaa_overflow_gives_no_operation():
    start = [1] * 8 + [0] * 8
    pointers, result = cb.allocate(start, 0x0101, 16, 2, False, False)
    assert pointers[0] == cb.UNKNOWN and pointers[8] == cb.UNKNOWN
    assert pointers[1:8] == [1] * 7 and pointers[9:] == [0] * 7
    assert result == []


def test_opaque_cover_resets_pointers():
    pointers, result = cb.allocate([1, 2, cb.UNKNOWN, 0], 0xF, 4, 4, True, True)
    assert pointers == [0, 0, 0, 0]
    assert ops(result) == [(0, 0, True)]


def test_unknown_samples_recoloured_without_blending():
    start = [1, 1, cb.UNKNOWN, cb.UNKNOWN] + [0] * 12
    pointers, result = cb.allocate(start, 0x000C, 16, 4, False, True)
    assert pointers[2:4] == [2, 2]
    assert ops(result) == [(2, 2, True)]
    pointers, result = cb.allocate(start, 0x000C, 16, 4, False, False)
    assert pointers[2:4] == [cb.UNKNOWN, cb.UNKNOWN] and result == []


def test_plane_need():
    assert [cb.pointer_need(p) for p in (0, 1, 2, 3, 4, 7, 15)] == [0, 1, 2, 2, 3, 3, 3]


# ----------------------------------------------------------------------------
# Blend and formats through a quad
# ----------------------------------------------------------------------------
def test_alpha_blend_rgba8_rounds_half_to_even():
    model = cb.Slice(not_cleared_image())
    blend = 1 | 4 << 1 | 5 << 6 | 1 << 14 | 5 << 19 | 0xF << 28
    configure(model, blend=blend)
    colors = [fp32(1.0), fp32(0.0), fp32(1.0), fp32(0.5)] * 4
    model.quad(0, 0, 0, 0xFFFF_FFFF_FFFF_FFFF, colors)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FLUSH)
    # 1.0 * 0.5 + 0 * 0.5 = 0.5, and 127.5 rounds to 128; alpha 0.5 + 0 * 0.5
    pixel = model.memory.read(COLOR, 32)[0:4]
    assert list(pixel) == [128, 0, 128, 128]


def test_write_mask_keeps_stored_bits():
    image = not_cleared_image()
    image[COLOR] = bytes([10, 20, 30, 40]) + bytes(28)
    model = cb.Slice(image)
    configure(model, blend=0x5 << 28)
    model.quad(0, 0, 0, 0xF, [fp32(1.0)] * 16)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FLUSH)
    assert list(model.memory.read(COLOR, 32)[0:4]) == [255, 20, 255, 40]


def test_logic_xor_on_packed_bytes():
    image = not_cleared_image()
    image[COLOR] = bytes([0x0F, 0xF0, 0xAA, 0x55]) + bytes(28)
    model = cb.Slice(image)
    configure(model, blend=1 | 0xF << 28, logic=1 | 10 << 4)
    model.quad(0, 0, 0, 0xF, [fp32(1.0), fp32(0.0), fp32(1.0), fp32(0.0)] * 4)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FLUSH)
    assert list(model.memory.read(COLOR, 32)[0:4]) == [0xF0, 0xF0, 0x55, 0x55]


def test_rgba16f_pixel_placement():
    model = cb.Slice(not_cleared_image())
    configure(model, fmt=2, blend=0xF << 28, samples_log2=1, fragments_log2=1)
    values = [fp32(v) for v in (1.5, -2.0, 70000.0, 3e-5)]
    # quad 9 of tile 0 is quad_x 1, quad_y 2: second half-line, byte 8
    model.quad(0, 1, 2, 0x3 << 48, [0] * 12 + values)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FLUSH)
    address = COLOR + ((0 * 4 + 3) * 2 + 1) * 64
    stored = int.from_bytes(model.memory.read(address, 32)[8:16], "little")
    assert [(stored >> (16 * c)) & 0xFFFF for c in range(4)] == [0x3E00, 0xC000, 0x7C00, 0x0000]


# ----------------------------------------------------------------------------
# Compression memory layouts
# ----------------------------------------------------------------------------
def test_fmask_planes_and_cmask_code():
    model = cb.Slice(not_cleared_image())
    configure(model, blend=1 | 0xF << 28)
    # quad 5 (quad_x 1, quad_y 1), position 2: samples 0 and 1 move to slot 1
    model.quad(0, 1, 1, 0x3 << 32, [fp32(0.5)] * 16)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FLUSH)
    plane0 = int.from_bytes(model.memory.read(FMASK + 32 * 2, 32), "little")
    assert plane0 == 0x3 << (16 * 5)
    assert model.memory.read(FMASK + 128, 128) == bytes(128)
    word = int.from_bytes(model.memory.read(CMASK, 32)[0:8], "little")
    assert word & 0xF == 0x5


def test_fmask_fill_and_write_back_round_trip():
    image = not_cleared_image(code=0x6)
    image[FMASK] = bytes(range(32))
    image[FMASK + 128] = bytes(range(100, 132))
    model = cb.Slice(image)
    configure(model, blend=1 | 0xF << 28)

    # quad 1, position 0 holds pointers (plane 0 bits 16..19, plane 1 likewise)
    plane0 = int.from_bytes(image[FMASK], "little") >> 16
    plane1 = int.from_bytes(image[FMASK + 128], "little") >> 16
    before = [((plane0 >> s) & 1) | ((plane1 >> s) & 1) << 1 for s in range(4)]
    assert before == [0, 3, 2, 0]

    # Cover sample 0 alone, which splits it off its fragment
    expected, _ = cb.allocate(before, 0x1, 4, 4, False, False)
    model.quad(0, 1, 0, 0x1, [fp32(0.5)] * 16)
    model.reg_write(cb.REG_COMMAND, cb.CMD_INVALIDATE)

    planes = [int.from_bytes(model.memory.read(FMASK + 128 * p, 32), "little") for p in range(2)]
    originals = [int.from_bytes(image[FMASK + 128 * p], "little") for p in range(2)]
    pixel_bits = 0xF << 16
    for plane in range(2):
        assert planes[plane] & ~pixel_bits == originals[plane] & ~pixel_bits
        for sample in range(4):
            assert (planes[plane] >> (16 + sample)) & 1 == (expected[sample] >> plane) & 1


def test_claim_then_flush_writes_clear_colour_for_unwritten_pixels():
    model = cb.Slice()
    clear = (half(1.0), half(0.0), half(0.0), half(1.0))
    configure(model, blend=0xF << 28, clear=clear)
    model.quad(0, 0, 0, 0xF, [fp32(0.0), fp32(1.0), fp32(0.0), fp32(1.0)] * 4)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FLUSH)
    line = model.memory.read(COLOR, 64)
    assert list(line[0:4]) == [0, 255, 0, 255]
    assert list(line[4:8]) == [255, 0, 0, 255]
    for position in range(1, 4):
        assert model.memory.read(COLOR + 64 * position, 64) == bytes([255, 0, 0, 255]) * 16
    word = int.from_bytes(model.memory.read(CMASK, 32)[0:8], "little")
    assert word & 0xF == 0x4


def test_fast_clear_and_eliminate():
    model = cb.Slice(not_cleared_image(tiles=16))
    configure(model, fmt=1, clear=(half(1.0), half(0.5), 0, half(1.0)), width=3, height=2)
    model.reg_write(cb.REG_COMMAND, cb.CMD_FAST_CLEAR)
    word = int.from_bytes(model.memory.read(CMASK, 32)[0:8], "little")
    assert word == 0
    model.reg_write(cb.REG_COMMAND, cb.CMD_ELIMINATE)
    word = int.from_bytes(model.memory.read(CMASK, 32)[0:8], "little")
    assert word == 0x444444
    # sRGB encode of 0.5 is 188 within one code of 187.5; alpha is UNORM
    line = model.memory.read(COLOR + 5 * 4 * 4 * 64, 64)
    assert line[0] == 255 and line[2] == 0 and line[3] == 255
    assert abs(line[1] - 188) <= 1


def test_fast_clear_refuses_unpredictable_discard():
    model = cb.Slice()
    configure(model, blend=0xF << 28, width=8, height=1)
    for tile in range(3):
        model.quad(0, 4 * tile, 0, 0xF, [fp32(0.5)] * 16)
    with pytest.raises(RuntimeError):
        model.reg_write(cb.REG_COMMAND, cb.CMD_FAST_CLEAR)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def test_register_read_back():
    model = cb.Slice()
    for word in range(14):
        model.reg_write(0x140 + 4 * word, 0xFFFFFFFF)
    expected = [0xFFFFFFC0, 0xFF, 0xFFFFFE00, 0xFF, 0xFFFFFFE0, 0xFF, 0x0FFF0FFF, 0x373,
                0xF7FFFFFF, 0xF1, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF]
    assert [model.reg_read(0x140 + 4 * w) for w in range(14)] == expected
    assert model.reg_read(0x178) == 0
    assert model.reg_read(cb.REG_ID) == 0x5CB00001
    model.reg_write(cb.REG_ID, 0)
    assert model.reg_read(cb.REG_ID) == 0x5CB00001


def test_bad_target_counted():
    model = cb.Slice()
    model.quad(12, 0, 0, 0xF, [0] * 16)
    assert model.reg_read(cb.REG_STATUS) == 0x2
    assert model.reg_read(cb.REG_BAD_TARGET_COUNT) == 1
    assert model.reg_read(cb.REG_QUAD_COUNT) == 0
    model.reg_write(cb.REG_STATUS_CLEAR, 0x2)
    assert model.reg_read(cb.REG_STATUS) == 0


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------
CASE_FOLDERS = sorted(path.parent for path in (ROOT / "tests" / "cases").glob("*/stim.memh"))


@pytest.mark.parametrize("folder", CASE_FOLDERS, ids=lambda path: path.name)
def test_case_replays(folder):
    assert stimulus.check_case(folder) == []
