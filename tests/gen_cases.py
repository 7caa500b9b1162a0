#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generates the testbench cases from the reference model
# ============================================================================
import argparse
import pathlib
import random
import re
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import fp16, stimulus  # noqa: E402
from model import slice as cb  # noqa: E402
from model.stimulus import encode_record  # noqa: E402

CASES = ROOT / "tests" / "cases"
PACKAGE = ROOT / "rtl" / "cb_pkg.sv"
TARGET_BLOCK = 0x100


def package_constant(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not match:
        raise SystemExit(f"{name} not found in {PACKAGE.relative_to(ROOT)}")
    return int(match.group(1))


# Cache geometry
# Every group that fills, holds or evicts the ways of a set takes its counts
# from WAYS, so the cases follow the package when LINES moves.
LINES = package_constant("CB_LINES")
OP_DEPTH = package_constant("OP_DEPTH")
SETS = 16
WAYS = LINES // SETS
if LINES % SETS or not 2 <= WAYS <= 6:
    raise SystemExit(f"CB_LINES = {LINES} is not 32 to 96 in steps of 16")

RGBA8, SRGB, RGBA16F = 0, 1, 2

# Blend factors and operations
ZERO, ONE, SRC_COLOR, INV_SRC_COLOR, SRC_ALPHA, INV_SRC_ALPHA = 0, 1, 2, 3, 4, 5
DEST_ALPHA, INV_DEST_ALPHA, DEST_COLOR, INV_DEST_COLOR = 6, 7, 8, 9
SRC_ALPHA_SAT, BLEND_FACTOR, INV_BLEND_FACTOR = 10, 11, 12
ADD, SUBTRACT, REV_SUBTRACT, MIN, MAX = 0, 1, 2, 3, 4

# Memory-model flags
REORDER, BACK_PRESSURE, INTERLEAVE, ERROR = 1, 2, 4, 8


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp16_of(value):
    return fp16.from_fp32(fp32(value))


def register(target, word):
    return TARGET_BLOCK + 0x40 * target + 4 * word


def blend_word(enable=1, src=SRC_ALPHA, dst=INV_SRC_ALPHA, op=ADD,
               src_alpha=ONE, dst_alpha=INV_SRC_ALPHA, op_alpha=ADD, mask=0xF):
    return (enable | src << 1 | dst << 6 | op << 11 | src_alpha << 14 | dst_alpha << 19
            | op_alpha << 24 | mask << 28)


BLEND_OFF = blend_word(enable=0)
BLEND_ALPHA = blend_word()
BLEND_MODES = [
    BLEND_ALPHA,
    blend_word(src=ONE, dst=ONE),
    blend_word(src=DEST_COLOR, dst=ZERO, src_alpha=DEST_ALPHA, dst_alpha=ZERO),
    blend_word(src=SRC_ALPHA_SAT, dst=ONE, src_alpha=SRC_ALPHA_SAT, dst_alpha=ONE),
    blend_word(src=BLEND_FACTOR, dst=INV_BLEND_FACTOR, src_alpha=BLEND_FACTOR,
               dst_alpha=INV_BLEND_FACTOR),
    blend_word(src=ONE, dst=ONE, op=SUBTRACT, op_alpha=REV_SUBTRACT),
    blend_word(op=MIN, op_alpha=MAX),
    blend_word(src=INV_DEST_COLOR, dst=SRC_COLOR, src_alpha=INV_DEST_ALPHA,
               dst_alpha=INV_SRC_COLOR),
    blend_word(src=INV_SRC_COLOR, dst=DEST_ALPHA, op=REV_SUBTRACT, mask=0x7),
    blend_word(src=ONE, dst=INV_SRC_ALPHA, mask=0x9),
    blend_word(src=20, dst=ONE, op=6, src_alpha=31, dst_alpha=SRC_ALPHA, op_alpha=7),
]


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------
class Case:
    """Records of one run, applied to the model as they are written."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.image = {}
        self.records = []
        self.model = cb.Slice()
        self.quads = 0
        self.read(cb.REG_ID)

    def add(self, **fields):
        self.records.append(encode_record(**fields))

    # Initial image -----------------------------------------------------------
    # Beats are placed in the model's initial and current memory alike, so a
    # region must be filled before the model first reads or writes it.
    def poke(self, address, data, strobe=None):
        for offset in range(0, len(data), 32):
            beat = address + offset
            current = bytearray(self.image.get(beat, bytes(32)))
            for byte in range(32):
                if strobe is None or (strobe >> (offset + byte)) & 1:
                    current[byte] = data[offset + byte]
            self.image[beat] = bytes(current)
            self.model.initial.beats[beat] = bytearray(current)
            self.model.memory.beats[beat] = bytearray(current)

    def peek_word(self, address):
        beat = self.image.get(address & ~0x1F, bytes(32))
        lane = (address >> 3) & 3
        return int.from_bytes(beat[8 * lane:8 * lane + 8], "little")

    def poke_word(self, address, value):
        lane = (address >> 3) & 3
        data = bytearray(32)
        data[8 * lane:8 * lane + 8] = value.to_bytes(8, "little")
        self.poke(address & ~0x1F, bytes(data), 0xFF << (8 * lane))

    # Records -----------------------------------------------------------------
    def quad(self, target, quad_x, quad_y, coverage, colors, gap=0):
        self.add(kind=stimulus.QUAD, flags=1 if gap else 0, count=gap, target=target,
                 quad_x=quad_x, quad_y=quad_y, coverage=coverage,
                 color=stimulus.colors_to_field(colors))
        self.model.quad(target, quad_x, quad_y, coverage, colors)
        self.quads += 1

    # A limit sets flags[1] of the REG_WRITE: the testbench then offers the
    # QUAD records that follow it while the write is pending, fails unless the
    # write is acknowledged within limit cycles and fails if ex_ready is high
    # before the acknowledge. The model takes the write first, as the slice does.
    def write(self, address, data, limit=0):
        self.add(kind=stimulus.REG_WRITE, flags=2 if limit else 0, count=limit,
                 reg_addr=address, reg_data=data)
        self.model.reg_write(address, data)

    def read(self, address, mask=0xFFFFFFFF):
        value = self.model.reg_read(address)
        self.add(kind=stimulus.REG_READ, reg_addr=address, reg_data=value & mask, reg_mask=mask)
        return value

    def read_range(self, address, maximum, minimum=0):
        self.add(kind=stimulus.REG_READ_RANGE, count=minimum, reg_addr=address, reg_data=maximum)

    def idle(self, cycles):
        self.add(kind=stimulus.IDLE, count=cycles)

    def wait_idle(self):
        self.add(kind=stimulus.WAIT_IDLE)

    def reset(self, low_cycles, traffic_cycles, first_cycle_access):
        flags = traffic_cycles | (0x80 if first_cycle_access else 0)
        self.add(kind=stimulus.RESET, flags=flags, count=low_cycles)
        self.model.reset()

    def measure_start(self):
        self.add(kind=stimulus.MEASURE_START)

    def measure_end(self, minimum):
        self.add(kind=stimulus.MEASURE_END, count=minimum)

    def mem_mode(self, flags, latency=2, address=0):
        self.add(kind=stimulus.MEM_MODE, flags=flags, count=latency, address=address)
        self.model.mem_mode(flags, address)

    def command(self, code, target=0):
        self.write(cb.REG_COMMAND, code | target << 4)

    # Target set-up -----------------------------------------------------------
    def configure(self, target, color_base, fmask_base, cmask_base, width, height, fmt,
                  samples_log2, fragments_log2, blend=BLEND_ALPHA, logic=0,
                  clear=(0.0, 0.0, 0.0, 0.0), constant=(0.25, 0.5, 0.75, 0.5)):
        clear16 = [fp16_of(v) for v in clear]
        constant16 = [fp16_of(v) for v in constant]
        values = [
            color_base & 0xFFFFFFFF, color_base >> 32,
            fmask_base & 0xFFFFFFFF, fmask_base >> 32,
            cmask_base & 0xFFFFFFFF, cmask_base >> 32,
            width | height << 16,
            fmt | samples_log2 << 4 | fragments_log2 << 8,
            blend, logic,
            clear16[0] | clear16[1] << 16, clear16[2] | clear16[3] << 16,
            constant16[0] | constant16[1] << 16, constant16[2] | constant16[3] << 16,
        ]
        for word, value in enumerate(values):
            self.write(register(target, word), value)

    def set_blend(self, target, value, limit=0):
        self.write(register(target, cb.BLEND), value, limit)

    def set_logic(self, target, enable, code):
        self.write(register(target, cb.LOGIC_OP), enable | code << 4)

    def finish(self):
        self.command(cb.CMD_FLUSH)
        self.wait_idle()
        self.read(cb.REG_STATUS, 0x1)
        self.add(kind=stimulus.END)

    def save(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = [f"Generated by tests/gen_cases.py for CB_LINES = {LINES}; edit the generator,",
                  "not this file."]
        stimulus.write_records(folder / "stim.memh", self.records, header)
        stimulus.write_memory(folder / "mem_init.memh", self.image, header)
        stimulus.write_memory(folder / "mem_expect.memh", self.model.expected_memory(), header)
        return folder


# ----------------------------------------------------------------------------
# Colours, coverage and surfaces
# ----------------------------------------------------------------------------
def unit_colors(generator, count=16):
    return [fp32(generator.randint(0, 1023) / 1023.0) for _ in range(count)]


def wide_colors(generator, count=16):
    """Values for RGBA16F and for the clamps of the 8-bit formats."""
    choices = []
    for _ in range(count):
        pick = generator.random()
        if pick < 0.55:
            choices.append(fp32(generator.uniform(0.0, 1.0)))
        elif pick < 0.7:
            choices.append(fp32(generator.uniform(-2.0, 4.0)))
        elif pick < 0.8:
            choices.append(fp32(generator.choice((65504.0, 70000.0, -1e6, 3e-5, 6e-8))))
        elif pick < 0.85:
            choices.append(generator.choice((0x7FC00000, 0x7F800000, 0xFF800000, 0x00000001,
                                             0x80000000)))
        else:
            choices.append(fp32(generator.randint(0, 255) / 255.0))
    return choices


def full_coverage(samples):
    mask = (1 << samples) - 1
    return mask | mask << 16 | mask << 32 | mask << 48


def random_coverage(generator, samples, empty_pixels=0.1):
    coverage = 0
    for pixel in range(4):
        if generator.random() < empty_pixels:
            continue
        pick = generator.random()
        if pick < 0.2:
            bits = (1 << samples) - 1
        elif pick < 0.5:
            bits = 1 << generator.randrange(samples)
        else:
            bits = generator.getrandbits(samples)
        coverage |= bits << (16 * pixel)
    return coverage


def resident_surface(case, target, tiles, fragments, fmt, samples, plane_code=0,
                     generator=None):
    """Initial image: tiles not cleared, random colour, pointers within plane_code."""
    config = case.model.target(target)
    generator = generator or case.random
    lines = 2 if fmt == RGBA16F else 1
    for tile in tiles:
        word_address = config.cmask_word_address(tile)
        old = case.peek_word(word_address)
        shift = 4 * (tile & 15)
        case.poke_word(word_address, (old & ~(0xF << shift)) | ((0x4 | plane_code) << shift))
        for fragment in range(fragments):
            for position in range(4):
                for half in range(lines):
                    address = config.color_line_address(tile, fragment, position, half)
                    if fmt == RGBA16F:
                        data = b"".join(
                            fp16_of(generator.uniform(0.0, 2.0)).to_bytes(2, "little")
                            for _ in range(32))
                    else:
                        data = bytes(generator.getrandbits(8) for _ in range(64))
                    case.poke(address, data)
        planes = cb.plane_count(plane_code)
        if planes:
            limit = min(fragments, 1 << planes)
            pointers = [[[generator.randrange(limit) for _ in range(samples)] + [0] * (16 - samples)
                         for _ in range(16)] for _ in range(4)]
            base = config.fmask_address(tile)
            for plane in range(planes):
                data = bytearray()
                for position in range(4):
                    bits = 0
                    for quad in range(16):
                        for sample in range(16):
                            if (pointers[position][quad][sample] >> plane) & 1:
                                bits |= 1 << (16 * quad + sample)
                    data += bits.to_bytes(32, "little")
                case.poke(base + 128 * plane, bytes(data))


def stored_pointers(case, target, tile, position, quad):
    """Pointers of one pixel as the memory holds them, read without side effects."""
    config = case.model.target(target)
    word_address = config.cmask_word_address(tile)
    beat = case.model.memory.read(word_address & ~0x1F, 32)
    lane = (word_address >> 3) & 3
    code = (int.from_bytes(beat[8 * lane:8 * lane + 8], "little") >> (4 * (tile & 15))) & 0xF
    pointers = [0] * config.samples
    for plane in range(cb.plane_count(code)):
        data = case.model.memory.read(config.fmask_address(tile) + 128 * plane + 32 * position, 32)
        bits = int.from_bytes(data, "little")
        for sample in range(config.samples):
            pointers[sample] |= ((bits >> (16 * quad + sample)) & 1) << plane
    return pointers


def placed_tile(case, target, tile, pointers, color=None, generator=None, special=None):
    """Initial image of one tile, not cleared, with chosen pointers.

    pointers lists the fragment of each sample, and special gives other lists
    for some quads of the tile. color(fragment) gives a pixel's stored bytes,
    random when it is not given.
    """
    config = case.model.target(target)
    generator = generator or case.random
    special = special or {}
    plane_code = max(cb.pointer_need(pointer)
                     for pixel in [pointers] + list(special.values()) for pointer in pixel)
    word_address = config.cmask_word_address(tile)
    shift = 4 * (tile & 15)
    old = case.peek_word(word_address)
    case.poke_word(word_address, (old & ~(0xF << shift)) | ((0x4 | plane_code) << shift))

    pixel_bytes = 8 if config.format == RGBA16F else 4
    for fragment in range(config.fragments):
        for position in range(4):
            for half in range(config.lines_per_position):
                data = bytearray()
                for _ in range(64 // pixel_bytes):
                    if color is None:
                        data += bytes(generator.getrandbits(8) for _ in range(pixel_bytes))
                    else:
                        data += color(fragment)
                case.poke(config.color_line_address(tile, fragment, position, half), bytes(data))

    for plane in range(cb.plane_count(plane_code)):
        bits = 0
        for quad in range(16):
            for sample, pointer in enumerate(special.get(quad, pointers)):
                if (pointer >> plane) & 1:
                    bits |= 1 << (16 * quad + sample)
        case.poke(config.fmask_address(tile) + 128 * plane, bits.to_bytes(32, "little") * 4)


def tile_quad(pitch, tile, quad):
    """Quad coordinates of quad q of tile T on a surface of the given pitch."""
    return 4 * (tile % pitch) + (quad & 3), 4 * (tile // pitch) + (quad >> 2)


def samples_mask(*samples):
    bits = 0
    for sample in samples:
        bits |= 1 << sample
    return bits | bits << 16 | bits << 32 | bits << 48


def color_set(target, tile, fragment=0, half=0):
    """Set of a color line: T[3:0] ^ T[7:4] ^ {half, fragment} ^ {target, 0}."""
    return (tile & 0xF) ^ ((tile >> 4) & 0xF) ^ (half << 3 | fragment) ^ ((target << 1) & 0xF)


def tiles_in_set(target, set_index, count, skip=(), fragment=0):
    """The first count tiles, in ascending order, whose line of the fragment falls in the set."""
    tiles = [tile for tile in range(256)
             if color_set(target, tile, fragment) == set_index and tile not in skip]
    return tiles[:count]


def tile_quads(tile_x, tile_y):
    return [(4 * tile_x + (q & 3), 4 * tile_y + (q >> 2)) for q in range(16)]


def surface_bases(target, high=0):
    """Non-overlapping regions for the colour, FMask and CMask of a target."""
    color = (high << 32) | 0x0100_0000 * (target + 1)
    fmask = (high << 32) | 0x4000_0000 | 0x0010_0000 * target
    cmask = (high << 32) | 0x6000_0000 | 0x0001_0000 * target
    return color, fmask, cmask


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", 11)
    color, fmask, cmask = surface_bases(0)
    case.configure(0, color, fmask, cmask, 4, 2, RGBA8, 1, 1, blend=BLEND_ALPHA,
                   clear=(0.2, 0.4, 0.6, 0.8))
    resident_surface(case, 0, range(8), 2, RGBA8, 2)

    coverage = full_coverage(2)
    tiles = [(x, y) for y in range(2) for x in range(4)]

    def one_pass():
        for tile_x, tile_y in tiles:
            for quad_x, quad_y in tile_quads(tile_x, tile_y):
                case.quad(0, quad_x, quad_y, coverage, unit_colors(case.random))

    # Warm-up, then measured passes on resident lines
    one_pass()
    case.wait_idle()
    case.write(cb.REG_PERF_CLEAR, 1)
    case.measure_start()
    for _ in range(32):
        one_pass()
    case.measure_end(1000)
    case.wait_idle()
    case.read(cb.REG_QUAD_COUNT)
    case.read_range(cb.REG_LAT_EXPORT_MAX, 22)
    case.read_range(cb.REG_LAT_BANK_MAX, 12)

    # Eliminate with no cleared tile in a clean CMask word
    case.command(cb.CMD_FLUSH)
    case.command(cb.CMD_ELIMINATE, 0)

    # Same stream into freshly cleared tiles
    case.command(cb.CMD_FLUSH)
    case.command(cb.CMD_FAST_CLEAR, 0)
    case.measure_start()
    for _ in range(32):
        one_pass()
    case.measure_end(1000)
    case.finish()
    return case


def case_formats():
    case = Case("formats", 12)
    generator = case.random
    slot = 0
    for fmt in (RGBA8, SRGB, RGBA16F):
        for samples_log2 in (1, 2, 3):
            target = slot % 8
            slot += 1
            samples = 1 << samples_log2
            color, fmask, cmask = surface_bases(target, high=slot & 1)
            color += 0x0010_0000 * slot
            fmask += 0x0001_0000 * slot
            cmask += 0x0000_1000 * slot
            case.configure(target, color, fmask, cmask, 2, 1, fmt, samples_log2, samples_log2,
                           blend=BLEND_MODES[slot % len(BLEND_MODES)],
                           clear=(0.1 * slot % 1.0, 0.5, 0.9, 1.0))
            if slot % 2:
                # Tile 0 starts resident with pointers, tile 1 fast-cleared
                resident_surface(case, target, [0], samples, fmt, samples,
                                 plane_code=min(3, samples_log2), generator=generator)
            for step in range(24):
                tile_x = generator.randrange(2)
                quad_x, quad_y = tile_quads(tile_x, 0)[generator.choice((0, 1, 5, 10))]
                if step % 8 == 7:
                    case.set_blend(target, generator.choice(BLEND_MODES))
                if step == 12:
                    case.set_blend(target, BLEND_OFF)
                if fmt == RGBA8 and step % 8 == 3:
                    case.set_logic(target, 1, generator.randrange(16))
                if fmt == RGBA8 and step % 8 == 5:
                    case.set_logic(target, 1, 2)
                if fmt == RGBA8 and step % 8 == 6:
                    case.set_logic(target, 0, 0)
                case.quad(target, quad_x, quad_y, random_coverage(generator, samples),
                          wide_colors(generator))

    # sRGB pack of blend results above 16384 and of NaN
    # The blend constant scales the source, so red reaches 20000 and green
    # is infinity times zero. Both ends of the encode are taken in each bank.
    color, fmask, cmask = surface_bases(1, high=3)
    constant_only = blend_word(src=BLEND_FACTOR, dst=ZERO, src_alpha=ONE, dst_alpha=ZERO)
    case.configure(1, color, fmask, cmask, 1, 1, SRGB, 1, 1, blend=constant_only,
                   constant=(20000.0, float("inf"), 30000.0, 1.0))
    case.quad(1, 0, 0, full_coverage(2), [fp32(1.0), fp32(0.0), fp32(0.5), fp32(1.0)] * 4)
    case.quad(1, 1, 0, full_coverage(2), [fp32(0.25), fp32(0.5), fp32(1.0), fp32(0.5)] * 4)

    # Destination colour as the destination factor, on a resident tile
    color, fmask, cmask = surface_bases(2, high=3)
    dest_squared = blend_word(src=ONE, dst=DEST_COLOR, src_alpha=ONE, dst_alpha=ZERO)
    case.configure(2, color, fmask, cmask, 1, 1, RGBA8, 0, 0, blend=dest_squared)
    placed_tile(case, 2, 0, [0], generator=generator)
    for quad in (0, 5):
        case.quad(2, *tile_quad(1, 0, quad), full_coverage(1), unit_colors(generator))

    # Reserved colour operation 5 adds, on the same resident tile
    # Bit 2 of the code must take part in every compare, or a code of 5 is
    # read as SUBTRACT and green falls to zero.
    case.set_blend(2, blend_word(src=ONE, dst=ONE, op=5, src_alpha=ONE, dst_alpha=ZERO))
    for quad in (10, 15):
        case.quad(2, *tile_quad(1, 0, quad), full_coverage(1), [fp32(0.25)] * 16)
    case.finish()
    return case


def case_eqaa():
    case = Case("eqaa", 13)
    generator = case.random
    slot = 0
    for fmt in (RGBA8, SRGB, RGBA16F):
        for fragments_log2 in (1, 2, 3):
            target = slot % 8
            slot += 1
            color, fmask, cmask = surface_bases(target)
            color += 0x0020_0000 * slot
            fmask += 0x0002_0000 * slot
            cmask += 0x0000_2000 * slot
            case.configure(target, color, fmask, cmask, 1, 1, fmt, 4, fragments_log2,
                           blend=BLEND_ALPHA, clear=(1.0, 0.0, 0.5, 1.0))
            for step in range(20):
                if step == 10:
                    case.set_blend(target, BLEND_OFF)
                if step == 15:
                    case.set_blend(target, generator.choice(BLEND_MODES))
                quad_x, quad_y = generator.choice(((0, 0), (1, 0), (0, 1)))
                case.quad(target, quad_x, quad_y, random_coverage(generator, 16, 0.15),
                          wide_colors(generator))

    # Overflow: two slots used, then a blended quad covering a sample of each
    target = 0
    color, fmask, cmask = surface_bases(target, high=2)
    case.configure(target, color, fmask, cmask, 1, 1, RGBA8, 4, 1, blend=BLEND_ALPHA)
    left = 0x00FF
    case.quad(target, 0, 0, left | left << 16 | left << 32 | left << 48, unit_colors(generator))
    both = 0x0101
    case.quad(target, 0, 0, both | both << 16 | both << 32 | both << 48, unit_colors(generator))

    # Uncovered pixels and a pixel whose covered samples all overflowed
    case.quad(target, 0, 0, 0x0202, unit_colors(generator))
    case.quad(target, 1, 0, 0x0000_0000_FFFF_0000, unit_colors(generator))
    case.quad(target, 0, 0, 0, unit_colors(generator))

    # Unknown samples recoloured once blending is off
    case.set_blend(target, BLEND_OFF)
    case.quad(target, 0, 0, 0x0300 | 0x0300 << 16, unit_colors(generator))
    case.set_blend(target, BLEND_ALPHA)
    for _ in range(6):
        case.quad(target, 0, 0, random_coverage(generator, 16), unit_colors(generator))

    # Overflow in the last pixel alone raises the tile to four planes
    color, fmask, cmask = surface_bases(1, high=2)
    case.configure(1, color, fmask, cmask, 1, 1, RGBA8, 4, 1, blend=BLEND_ALPHA)
    case.quad(1, 0, 0, left << 48, unit_colors(generator))
    case.quad(1, 0, 0, both << 48, unit_colors(generator))

    # An opaque quad over zero pointers leaves the FMask line clean
    # Its write-back would hit the error beat, so STATUS must show no error.
    color, fmask, cmask = surface_bases(2, high=2)
    case.configure(2, color, fmask, cmask, 1, 1, RGBA8, 4, 1, blend=BLEND_OFF)
    placed_tile(case, 2, 0, [0] * 16, special={15: [1] * 16})
    case.quad(2, 0, 0, full_coverage(16), unit_colors(generator))
    case.wait_idle()
    case.mem_mode(ERROR, latency=4, address=case.model.target(2).fmask_address(0))
    case.command(cb.CMD_FLUSH)
    case.wait_idle()
    case.mem_mode(0, latency=4)
    case.read(cb.REG_STATUS, 0x4)

    # Single samples and pixels of placed pointers
    # Target 2 is widened to eight fragments, and CMask word 1 holds the
    # tiles. Tile 16 has unknown pointers, tile 18 a fragment of sample 8
    # alone in each of quads 0 to 7, and tile 19 fragment 7 on sample 6.
    # Quad 2 of tile 17 holds pointer code 10 on sample 0, which no slice
    # writes. It must pass through a split of the pixel unchanged.
    case.write(register(2, cb.SIZE), 32 | 1 << 16)
    case.write(register(2, cb.FORMAT), RGBA8 | 4 << 4 | 3 << 8)
    placed_tile(case, 2, 16, [cb.UNKNOWN] * 16)
    placed_tile(case, 2, 17, [0] * 16, special={2: [10] + [0] * 15})
    placed_tile(case, 2, 18, [0] * 16, special={q: [0] * 8 + [q] + [0] * 7 for q in range(8)})
    placed_tile(case, 2, 19, [0] * 6 + [7] + [0] * 9)

    case.set_blend(2, BLEND_ALPHA)
    case.quad(2, *tile_quad(32, 16, 0), full_coverage(16), unit_colors(generator))
    case.quad(2, *tile_quad(32, 17, 2), 0x3 << 32, unit_colors(generator))
    for quad in range(8):
        case.quad(2, *tile_quad(32, 18, quad), 1 << 24, unit_colors(generator))
    case.set_blend(2, blend_word(enable=0, mask=0x7))
    case.quad(2, *tile_quad(32, 16, 0), 0xFFFF << 16, unit_colors(generator))
    case.quad(2, *tile_quad(32, 19, 0), 1 << 6, unit_colors(generator))

    # Quads that change no pointer leave the FMask line clean
    # With eight samples, pointer 1 on sample 8 lies outside the pixel, and
    # an opaque cover of pixel 2 must not count it. Quad 1 gets two in-place
    # blends in pixel 0. A write-back of the line hits the error beat.
    case.write(register(2, cb.FORMAT), RGBA8 | 3 << 4 | 3 << 8)
    placed_tile(case, 2, 20, [0] * 8 + [1] + [0] * 7, special={1: [0, 0, 0, 0, 1, 1, 2, 2]})
    case.set_blend(2, BLEND_OFF)
    case.quad(2, *tile_quad(32, 20, 0), 0xFF << 32, unit_colors(generator))
    case.set_blend(2, BLEND_ALPHA)
    case.quad(2, *tile_quad(32, 20, 1), 0x3F, unit_colors(generator))
    case.wait_idle()
    case.mem_mode(ERROR, latency=4, address=case.model.target(2).fmask_address(20))
    case.command(cb.CMD_FLUSH)
    case.wait_idle()
    case.mem_mode(0, latency=4)
    case.read(cb.REG_STATUS, 0x4)
    case.finish()
    return case


def case_fastclear():
    case = Case("fastclear", 14)
    generator = case.random
    color, fmask, cmask = surface_bases(0)
    case.configure(0, color, fmask, cmask, 4, 2, RGBA8, 2, 2, blend=BLEND_ALPHA,
                   clear=(0.0, 0.0, 1.0, 1.0))
    resident_surface(case, 0, range(8), 4, RGBA8, 4, plane_code=1)

    # Draw, flush, fast clear
    for quad_x, quad_y in tile_quads(0, 0)[:6] + tile_quads(1, 1)[:4]:
        case.quad(0, quad_x, quad_y, random_coverage(generator, 4), unit_colors(generator))
    case.command(cb.CMD_FLUSH)
    case.command(cb.CMD_FAST_CLEAR, 0)

    # Back to back into one cleared tile
    for quad_x, quad_y in tile_quads(0, 0):
        case.quad(0, quad_x, quad_y, random_coverage(generator, 4, 0.2), unit_colors(generator))

    # One pixel at distances 1, 2 and 3, with splits, in cleared tiles
    for tile_x, distance in ((1, 1), (2, 2), (3, 3)):
        pixel_x, pixel_y = 4 * tile_x + 1, 1
        others = [(4 * tile_x + 2, 2), (4 * tile_x + 3, 3)]
        for coverage in (0x0003, 0x0006, 0x000C, 0x0009):
            pattern = coverage | coverage << 16 | coverage << 32 | coverage << 48
            case.quad(0, pixel_x, pixel_y, pattern, unit_colors(generator))
            for other in others[:distance - 1]:
                case.quad(0, other[0], other[1], full_coverage(4), unit_colors(generator))

    # Eliminate the untouched tiles, then blend into one of them
    case.command(cb.CMD_ELIMINATE, 0)
    for quad_x, quad_y in tile_quads(2, 1)[:4]:
        case.quad(0, quad_x, quad_y, random_coverage(generator, 4), unit_colors(generator))
    case.command(cb.CMD_FLUSH)

    # Old dirty lines must not survive a fast clear
    case.command(cb.CMD_INVALIDATE)
    case.write(register(0, cb.CLEAR_LO), fp16_of(1.0))
    case.quad(0, 4, 4, full_coverage(4), [fp32(1.0)] * 16)
    case.command(cb.CMD_FAST_CLEAR, 0)
    case.command(cb.CMD_ELIMINATE, 0)
    case.quad(0, 4, 4, 0x0001_0001_0001_0001, unit_colors(generator))

    # RGBA16F and sRGB clear colours, claim of two lines per position
    for target, fmt in ((1, RGBA16F), (2, SRGB)):
        color, fmask, cmask = surface_bases(target)
        case.configure(target, color, fmask, cmask, 2, 1, fmt, 3, 3, blend=BLEND_ALPHA,
                       clear=(0.75, -0.5, 2.5, 0.5))
        case.command(cb.CMD_FAST_CLEAR, target)
        for quad_x, quad_y in [(0, 0), (3, 3), (0, 2)]:
            case.quad(target, quad_x, quad_y, random_coverage(generator, 8),
                      wide_colors(generator))
        case.command(cb.CMD_ELIMINATE, target)

    # Red lines of a tile outliving a fast clear to blue (R2)
    # Tile 6 of target 5 and the diagonal tiles of target 6 share sets 12
    # (fragment 0) and 13 (fragment 1) in every bank. The draws to target 6
    # after the eliminate would evict a red line that the clear had kept.
    color, fmask, cmask = surface_bases(5)
    case.configure(5, color, fmask, cmask, 8, 1, RGBA8, 1, 1, blend=BLEND_OFF,
                   clear=(0.0, 0.0, 1.0, 1.0))
    placed_tile(case, 5, 6, [0, 0])
    color, fmask, cmask = surface_bases(6)
    case.configure(6, color, fmask, cmask, 16, 16, RGBA8, 1, 1, blend=BLEND_MODES[1])
    diagonal = [0x11 * k for k in range(8)]
    for tile in diagonal:
        placed_tile(case, 6, tile, [0, 1])

    red = [fp32(1.0), fp32(0.0), fp32(0.0), fp32(1.0)] * 4
    half_green = [fp32(0.0), fp32(1.0), fp32(0.0), fp32(0.5)] * 4
    case.command(cb.CMD_INVALIDATE)
    for quad in (0, 5):
        case.quad(5, *tile_quad(8, 6, quad), full_coverage(2), red)
    case.set_blend(5, BLEND_ALPHA)
    case.quad(5, *tile_quad(8, 6, 0), samples_mask(1), half_green)
    case.mem_mode(REORDER, latency=10)
    case.command(cb.CMD_FAST_CLEAR, 5)
    case.command(cb.CMD_ELIMINATE, 5)

    # A fill right behind the eliminate's writes, then eviction pressure
    case.quad(5, *tile_quad(8, 7, 0), samples_mask(0), half_green)
    for tile in diagonal:
        case.quad(6, *tile_quad(16, tile, 0), full_coverage(2), unit_colors(generator))
    case.wait_idle()
    case.command(cb.CMD_FLUSH)
    for quad in (0, 5, 9):
        case.quad(5, *tile_quad(8, 6, quad), samples_mask(0), half_green)
    case.mem_mode(0, latency=4)

    # CMask reads meeting a neighbour's CMask write (R6)
    # The sixteen tiles of target 3 share one CMask word. The second quad of
    # each pair follows the first by 1 to 8 clocks, first as the claim of a
    # cleared tile and then as a plane-count change.
    color, fmask, cmask = surface_bases(3)
    case.configure(3, color, fmask, cmask, 16, 1, RGBA8, 1, 1, blend=BLEND_ALPHA,
                   clear=(0.25, 0.5, 0.75, 1.0))
    case.command(cb.CMD_FAST_CLEAR, 3)
    for quad, first, second in ((0, full_coverage(2), full_coverage(2)),
                                (3, samples_mask(0), samples_mask(1))):
        for gap in range(8):
            case.quad(3, *tile_quad(16, 2 * gap, quad), first, unit_colors(generator))
            case.quad(3, *tile_quad(16, 2 * gap + 1, quad), second, unit_colors(generator),
                      gap=gap)
            case.idle(30)
    case.command(cb.CMD_ELIMINATE, 3)

    # One pixel at distances 1, 2 and 3 with 8 samples in RGBA16F (D2)
    color, fmask, cmask = surface_bases(4)
    case.configure(4, color, fmask, cmask, 4, 1, RGBA16F, 3, 3, blend=BLEND_ALPHA,
                   clear=(0.5, 0.25, 1.5, 1.0))
    case.command(cb.CMD_FAST_CLEAR, 4)
    for tile_x, distance in ((0, 1), (1, 2), (2, 3)):
        others = [(4 * tile_x + 2, 1), (4 * tile_x + 3, 3)]
        for coverage in (0x01, 0x06, 0x18, 0x60, 0x81, 0xFF):
            pattern = coverage | coverage << 16 | coverage << 32 | coverage << 48
            case.quad(4, 4 * tile_x + 1, 2, pattern, wide_colors(generator))
            for other in others[:distance - 1]:
                case.quad(4, *other, full_coverage(8), wide_colors(generator))
    case.command(cb.CMD_ELIMINATE, 4)

    # Dropped dirty lines stay dropped
    # Tile 0x0F of target 7 falls in set 1 of every bank, and the claims of
    # tiles 0 and up go to other sets, one claim a way. Each pass drops a
    # dirty line of tile 0x0F and then claims, so the round-robin pointer
    # offers every way to the claims. A pass takes one allocation more than
    # there are ways, so the dropped line moves to the next way each pass and
    # sits in every way once. The tile's old colour must remain.
    color, fmask, cmask = surface_bases(7)
    case.configure(7, color, fmask, cmask, 16, 16, RGBA8, 0, 0, blend=BLEND_ALPHA)
    placed_tile(case, 7, 0x0F, [0])
    claims = range(WAYS)
    assert all(color_set(7, tile) != color_set(7, 0x0F) for tile in claims)
    for _ in range(WAYS):
        case.command(cb.CMD_INVALIDATE)
        case.quad(7, *tile_quad(16, 0x0F, 0), full_coverage(1), unit_colors(generator))
        case.command(cb.CMD_FAST_CLEAR, 7)
        for tile in claims:
            case.quad(7, *tile_quad(16, tile, 0), full_coverage(1), unit_colors(generator))

    # Lines past the cleared region
    # Target 3 has one CMask word, so tiles 16 and 32 lie past it. The claim
    # of tile 16 is dropped by the fast clear, and the next quad must claim
    # the tile again. Tile 32 is only read before the clear, into FMask line
    # 3 behind three tiles of target 6, and its split afterwards must start
    # from the stored pointers.
    placed_tile(case, 3, 32, [1, 1])
    case.command(cb.CMD_INVALIDATE)
    case.quad(3, *tile_quad(16, 16, 0), samples_mask(0), unit_colors(generator))
    case.command(cb.CMD_FAST_CLEAR, 3)
    case.quad(3, *tile_quad(16, 16, 0), samples_mask(0), unit_colors(generator))

    case.command(cb.CMD_INVALIDATE)
    for tile in diagonal[:3]:
        case.quad(6, *tile_quad(16, tile, 0), 0, unit_colors(generator))
    case.quad(3, *tile_quad(16, 32, 0), 0, unit_colors(generator))
    case.command(cb.CMD_FAST_CLEAR, 3)
    case.quad(3, *tile_quad(16, 32, 0), samples_mask(0), unit_colors(generator))

    # Eliminate of a clean CMask word, behind a dirty FMask line
    # After the invalidate, the diagonal tiles of target 6 take FMask lines
    # 0 to 7 in order, all with one plane. The collapse of quad 0 of tile
    # 0x77 after the flush must still be written back after the eliminate.
    case.command(cb.CMD_INVALIDATE)
    case.command(cb.CMD_FAST_CLEAR, 2)
    for tile in diagonal:
        case.quad(6, *tile_quad(16, tile, 0), 0, unit_colors(generator))
    case.command(cb.CMD_FLUSH)
    case.set_blend(6, BLEND_OFF)
    case.quad(6, *tile_quad(16, 0x77, 0), full_coverage(2), unit_colors(generator))
    case.command(cb.CMD_ELIMINATE, 2)

    # Fast clear of surfaces 2048 tiles wide
    # The last of the 128 CMask words starts out not cleared.
    for target in (1, 6):
        case.write(register(target, cb.SIZE), 2048 | 1 << 16)
        case.poke_word(case.model.target(target).cmask_base + 8 * 127, 0x4444_4444_4444_4444)
        case.command(cb.CMD_FAST_CLEAR, target)

    # Eliminate over 65 CMask words with no tile cleared
    # A surface of 1,040 tiles has 65 words, all starting out not cleared, so
    # the ELIMINATE reads each word once and writes nothing. Word 64 is the
    # first whose index has bit 6 set.
    color, fmask, cmask = surface_bases(5, high=1)
    case.configure(5, color, fmask, cmask, 1040, 1, RGBA8, 1, 1, blend=BLEND_ALPHA)
    for word in range(65):
        case.poke_word(cmask + 8 * word, 0x4444_4444_4444_4444)
    case.command(cb.CMD_ELIMINATE, 5)
    case.finish()
    return case


def case_evict():
    case = Case("evict", 15)
    generator = case.random

    # Diagonal tiles T = 0x11 * k all hash to one set in every bank
    color, fmask, cmask = surface_bases(0, high=1)
    case.configure(0, color, fmask, cmask, 16, 16, RGBA8, 2, 2, blend=BLEND_ALPHA)
    tiles = [0x11 * k for k in range(16)]
    resident_surface(case, 0, tiles, 4, RGBA8, 4, plane_code=2)
    color, fmask, cmask = surface_bases(1, high=1)
    case.configure(1, color, fmask, cmask, 16, 16, RGBA16F, 1, 1, blend=BLEND_MODES[1])
    resident_surface(case, 1, tiles[:8], 2, RGBA16F, 2, plane_code=1)

    case.mem_mode(REORDER, latency=12)
    for sweep in range(3):
        for k in range(16):
            quad_x, quad_y = 4 * k + (sweep & 1), 4 * k + (k & 3)
            case.quad(0, quad_x, quad_y, random_coverage(generator, 4, 0.0),
                      unit_colors(generator))
            if k < 8:
                case.quad(1, 4 * k + 2, 4 * k + 1, random_coverage(generator, 2, 0.0),
                          wide_colors(generator))

    # One line more than the ways cycled through each set: every quad
    # re-touches a line evicted a few quads earlier, while its write-back can
    # still be unanswered
    for _ in range(6):
        for k in range(WAYS + 1):
            case.quad(0, 4 * k, 4 * k, full_coverage(4), unit_colors(generator))
    case.mem_mode(REORDER | BACK_PRESSURE, latency=30)
    for k in range(16):
        case.quad(0, 4 * k + 3, 4 * k + 3, random_coverage(generator, 4), unit_colors(generator))
        case.quad(0, 4 * k + 3, 4 * k + 3, random_coverage(generator, 4), unit_colors(generator))

    # Held ways and younger misses (R1)
    # Tiles 0x11 * k of target 3 fall in set 6 of every bank, and the head
    # miss goes to set 7. Slow reads keep the head miss in the queue while the
    # hits behind it hold their lines and the misses after them look up.
    color, fmask, cmask = surface_bases(3, high=1)
    case.configure(3, color, fmask, cmask, 16, 16, RGBA8, 1, 1, blend=BLEND_ALPHA)
    diagonal = tiles_in_set(3, 6, 2 * WAYS + 4)
    heads = tiles_in_set(3, 7, 4)
    queue_misses = OP_DEPTH - 1 - WAYS
    for tile in diagonal + heads:
        placed_tile(case, 3, tile, [0, 0])
    single = full_coverage(2)

    def draw(target, pitch, tile, quad, coverage, gap=0):
        case.quad(target, *tile_quad(pitch, tile, quad), coverage, unit_colors(generator), gap=gap)

    def warm(tiles):
        case.mem_mode(0, latency=4)
        case.command(cb.CMD_INVALIDATE)
        for tile in tiles:
            draw(3, 16, tile, 0, single)
        case.wait_idle()

    # Every way held behind a head miss, misses to the set up to a full queue
    warm(diagonal[:WAYS])
    case.mem_mode(0, latency=80)
    draw(3, 16, heads[0], 0, single)
    for tile in diagonal[:WAYS]:
        draw(3, 16, tile, 5, single)
    for tile in diagonal[WAYS:WAYS + queue_misses]:
        draw(3, 16, tile, 5, single)
    draw(3, 16, diagonal[0], 9, single)
    case.wait_idle()

    # Half the ways held, one miss to the set for every way
    # The misses take the free ways first and then wait for the held lines,
    # and the last held line is missed on again once it is evicted.
    held = WAYS // 2
    warm(diagonal[:WAYS])
    case.mem_mode(0, latency=80)
    draw(3, 16, heads[1], 0, single)
    for tile in diagonal[:held]:
        draw(3, 16, tile, 6, single)
    for tile in diagonal[WAYS:2 * WAYS]:
        draw(3, 16, tile, 6, single)
    draw(3, 16, diagonal[held - 1], 10, single)
    case.wait_idle()

    # One line held by five queued hits, one miss to the set for every way
    warm(diagonal[:WAYS])
    case.mem_mode(0, latency=80)
    draw(3, 16, heads[2], 0, single)
    for quad in range(5):
        draw(3, 16, diagonal[0], quad, single)
    for tile in diagonal[WAYS:2 * WAYS]:
        draw(3, 16, tile, 7, single)
    case.wait_idle()

    # Held ways under reordered, back-pressured memory
    warm(diagonal[:WAYS])
    case.mem_mode(REORDER | BACK_PRESSURE, latency=60)
    draw(3, 16, heads[3], 0, single)
    for tile in diagonal[:WAYS + queue_misses]:
        draw(3, 16, tile, 11, single)
    draw(3, 16, diagonal[WAYS - 2], 11, single)
    case.wait_idle()

    # Re-touch of an evicted line before its write-back has B
    # Counterexample READ_BEFORE_B of the protocol model: line L is blended,
    # evicted by misses to its set and missed on again at once.
    for misses in (WAYS, WAYS + 2):
        for gap in (0, 1, 2):
            case.mem_mode(REORDER, latency=12)
            draw(3, 16, diagonal[0], 3, single)
            for tile in diagonal[1:1 + misses]:
                draw(3, 16, tile, 3, single)
            draw(3, 16, diagonal[0], 3, single, gap=gap)
            case.wait_idle()

    # Blended splits with two lines (R4)
    # Target 4 has 8 samples and 8 fragments. Fragment f of tile T sits in set
    # T[3:0] ^ T[7:4] ^ f ^ 8, so the source and destination lines of a split
    # never share a set.
    color, fmask, cmask = surface_bases(4, high=1)
    case.configure(4, color, fmask, cmask, 16, 16, RGBA8, 3, 3, blend=BLEND_ALPHA)

    def red(fragment):
        return bytes((0xFF, 0x00, 0x00, 0xFF) if fragment == 0 else (0x20, 0x40, 0x60, 0x80))

    half_blue = [fp32(0.0), fp32(0.0), fp32(1.0), fp32(0.5)] * 4
    eight = full_coverage(8)
    placed_tile(case, 4, 0x20, [0] * 8, red)
    placed_tile(case, 4, 0x24, [0, 0, 0, 0, 1, 1, 1, 1], red,
                special={1: [0, 0, 0, 0, 1, 1, 2, 2]})
    split_tiles = [0x20, 0x24, 0x30, 0x08, 0x50]
    pressure = [tile for fragment in (0, 1)
                for tile in tiles_in_set(4, color_set(4, 0x30, fragment), WAYS, split_tiles)]
    for tile in [0x30, 0x08, 0x50] + pressure:
        placed_tile(case, 4, tile, [0] * 8, red)

    def split(tile, quad, coverage, colors=None, gap=0):
        case.quad(4, *tile_quad(16, tile, quad), coverage, colors or unit_colors(generator),
                  gap=gap)

    # Both lines miss, then source hit with destination miss, then a split
    # whose source is the line that the first split wrote
    case.mem_mode(REORDER, latency=12)
    case.command(cb.CMD_INVALIDATE)
    split(0x20, 0, samples_mask(0, 1, 2, 3), half_blue)
    split(0x20, 0, samples_mask(4, 5), half_blue)
    split(0x20, 0, samples_mask(0), half_blue)
    case.wait_idle()

    # Destination hit with source miss
    case.command(cb.CMD_INVALIDATE)
    split(0x24, 1, samples_mask(6, 7))
    case.wait_idle()
    split(0x24, 0, samples_mask(0, 1), half_blue)
    split(0x24, 0, samples_mask(2), half_blue)
    case.wait_idle()

    # Both lines of a queued split held while misses fill their sets
    # Tile 0x50 is the slow head miss. Tile 0x30 splits fragment 0 into
    # fragment 1, and each of the two sets then takes one miss a way, so the
    # last miss of each set waits for the split's line.
    split(0x30, 5, samples_mask(0, 1, 2, 3), half_blue)
    case.wait_idle()
    case.mem_mode(0, latency=80)
    split(0x50, 0, eight)
    split(0x30, 0, samples_mask(0, 1, 2, 3), half_blue)
    for tile in pressure:
        split(tile, 0, eight)
    case.wait_idle()

    # An INVALIDATE right behind a blend whose fill is slow
    # The CMask and FMask of tile 0x08 stay clean, so the command reaches
    # the banks while the blend still waits for its line in set 0, and the
    # banks' scan must wait until the pipe has written the line.
    case.command(cb.CMD_INVALIDATE)
    case.wait_idle()
    case.mem_mode(0, latency=300)
    split(0x08, 0, eight)
    case.command(cb.CMD_INVALIDATE)
    case.mem_mode(0, latency=4)

    # Every way of one set resident
    # Tiles 0x03, 0x12 and so on of target 7 fall in set 13 of every bank,
    # so after an INVALIDATE one line a way must take the whole set. Each
    # tile is then drawn again with an error response placed on its pixel-3
    # line, and the sticky error bit must stay clear, because every such draw
    # hits and reads no memory.
    color, fmask, cmask = surface_bases(7, high=1)
    case.configure(7, color, fmask, cmask, 16, 16, RGBA8, 0, 0, blend=BLEND_ALPHA)
    resident = tiles_in_set(7, 13, WAYS)
    for tile in resident:
        placed_tile(case, 7, tile, [0])
    case.command(cb.CMD_INVALIDATE)
    case.wait_idle()
    for tile in resident:
        draw(7, 16, tile, 0, full_coverage(1))
    case.wait_idle()
    case.command(cb.CMD_FLUSH)
    case.wait_idle()
    config = case.model.target(7)
    for tile in resident:
        case.mem_mode(ERROR, latency=4, address=config.color_line_address(tile, 0, 3, 0))
        draw(7, 16, tile, 4, full_coverage(1))
        case.wait_idle()
    case.mem_mode(0, latency=4)
    case.read(cb.REG_STATUS, 0x4)

    # Claims that evict dirty lines, under a full-rate stream
    # In each set of every bank, the ways first hold dirty lines of target 5.
    # A quad with no coverage into a fast-cleared tile of target 6 then claims
    # a way: its pop-only operation needs no line, so it evicts the dirty line
    # and finishes at once. The tile's other quads follow at one a clock and
    # hit the claimed line, which must wait until the eviction has read the
    # old line out. Once they issue, the eviction engine gets the read port
    # only after the stream, so a quad that went ahead would put its colour
    # into the evicted tile. The claims of a set come one allocation apart, so
    # the round-robin pointer gives each of them the next way.
    color, fmask, cmask = surface_bases(5, high=1)
    case.configure(5, color, fmask, cmask, 16, 16, RGBA8, 1, 1, blend=BLEND_ALPHA)
    color, fmask, cmask = surface_bases(6, high=1)
    case.configure(6, color, fmask, cmask, 16, 16, RGBA8, 1, 1, blend=BLEND_ALPHA,
                   clear=(0.25, 0.5, 0.75, 1.0))
    owners = [tiles_in_set(5, set_index, WAYS) for set_index in range(16)]
    for tiles in owners:
        for tile in tiles:
            placed_tile(case, 5, tile, [0, 0])
    case.command(cb.CMD_FAST_CLEAR, 6)
    case.command(cb.CMD_INVALIDATE)
    for tiles in owners:
        for tile in tiles:
            draw(5, 16, tile, 0, single)
    case.wait_idle()
    for set_index in range(16):
        for tile in tiles_in_set(6, set_index, WAYS):
            draw(6, 16, tile, 0, 0)
            for quad in range(1, 16):
                draw(6, 16, tile, quad, single)
            case.wait_idle()
    case.finish()
    return case


def case_axi():
    case = Case("axi", 16)
    generator = case.random
    color, fmask, cmask = surface_bases(0, high=0x5A)
    case.configure(0, color, fmask, cmask, 8, 2, RGBA8, 2, 2, blend=BLEND_ALPHA)
    resident_surface(case, 0, range(16), 4, RGBA8, 4, plane_code=1)
    color, fmask, cmask = surface_bases(1, high=0x5A)
    case.configure(1, color, fmask, cmask, 4, 1, RGBA16F, 2, 1, blend=BLEND_MODES[4])
    resident_surface(case, 1, range(4), 2, RGBA16F, 4, plane_code=1)

    # Fills from every requester under back-pressure and interleaving
    case.mem_mode(BACK_PRESSURE | INTERLEAVE, latency=6)
    for tile in range(16):
        for quad_x, quad_y in tile_quads(tile % 8, tile // 8)[::5]:
            case.quad(0, quad_x, quad_y, random_coverage(generator, 4, 0.0),
                      unit_colors(generator))
        if tile < 4:
            case.quad(1, 4 * tile + 1, 2, random_coverage(generator, 4, 0.0),
                      wide_colors(generator))
    case.mem_mode(BACK_PRESSURE | INTERLEAVE | REORDER, latency=2)
    case.command(cb.CMD_INVALIDATE)
    for tile in range(16):
        quad_x, quad_y = tile_quads(tile % 8, tile // 8)[7]
        case.quad(0, quad_x, quad_y, full_coverage(4), unit_colors(generator))
    case.wait_idle()

    # Error response on a fill that is never written back: a split reads
    # fragment 0 of position 0 and writes fragment 1
    case.command(cb.CMD_INVALIDATE)
    case.wait_idle()
    config = case.model.target(0)
    tile = 9
    error_line = config.color_line_address(tile, 0, 0, 0)
    case.mem_mode(ERROR, latency=4, address=error_line)
    quad_x, quad_y = tile_quads(tile % 8, tile // 8)[6]
    pointers = stored_pointers(case, 0, tile, 0, 6)
    covered = 1 << pointers.index(0)
    case.quad(0, quad_x, quad_y, covered, unit_colors(generator))
    case.wait_idle()
    case.mem_mode(0, latency=4)
    case.read(cb.REG_STATUS, 0x6)
    case.read(cb.REG_ERR_ADDR_LO)
    case.read(cb.REG_ERR_ADDR_HI)
    case.write(cb.REG_STATUS_CLEAR, 0x4)
    case.read(cb.REG_STATUS, 0x6)

    # Read errors on the second fill of a split in each bank
    # Both lines miss after the INVALIDATE. The error is on the destination
    # line, whose fill uses the bank's second read tag, at an address with
    # bit 15 clear.
    for position in range(4):
        pointers = stored_pointers(case, 0, tile, position, 6)
        sample = next(s for s in range(4) if pointers.count(pointers[s]) > 1)
        slot = min(f for f in range(4) if f not in pointers)
        case.command(cb.CMD_INVALIDATE)
        case.wait_idle()
        case.mem_mode(ERROR, latency=4,
                      address=config.color_line_address(tile, slot, position, 0))
        case.quad(0, quad_x, quad_y, 1 << (sample + 16 * position), unit_colors(generator))
        case.wait_idle()
        case.mem_mode(0, latency=4)
        case.read(cb.REG_STATUS, 0x6)
        case.read(cb.REG_ERR_ADDR_LO)
        case.write(cb.REG_STATUS_CLEAR, 0x4)

    # INVALIDATE writes back every target's FMask lines whatever its target field
    # The error beat is target 1's first FMask beat, written back only then.
    config = case.model.target(1)
    pointers = stored_pointers(case, 1, 0, 0, 0)
    sample = next(s for s in range(4) if pointers.count(pointers[s]) > 1)
    case.quad(1, 0, 0, 1 << sample, wide_colors(generator))
    case.wait_idle()
    case.mem_mode(ERROR, latency=4, address=config.fmask_address(0))
    case.command(cb.CMD_INVALIDATE)
    case.wait_idle()
    case.mem_mode(0, latency=4)
    case.read(cb.REG_STATUS, 0x6)
    case.read(cb.REG_ERR_ADDR_LO)
    case.write(cb.REG_STATUS_CLEAR, 0x4)

    # Write addresses with bit 28 set, behind back-pressure on AW
    color, fmask, cmask = surface_bases(2, high=0x5A)
    case.configure(2, color | 0x1000_0000, fmask | 0x1000_0000, cmask | 0x1000_0000, 2, 1,
                   RGBA8, 2, 2, blend=BLEND_ALPHA, clear=(0.5, 0.5, 0.5, 1.0))
    case.mem_mode(BACK_PRESSURE, latency=4)
    case.command(cb.CMD_FAST_CLEAR, 2)
    for quad_x, quad_y in ((0, 0), (5, 2), (6, 3)):
        case.quad(2, quad_x, quad_y, random_coverage(generator, 4, 0.0), unit_colors(generator))
    case.command(cb.CMD_FLUSH)
    case.mem_mode(0, latency=4)
    case.finish()
    return case


def case_regs():
    case = Case("regs", 17)
    generator = case.random

    # Read-only, write-only and unmapped addresses
    case.write(cb.REG_ID, 0)
    case.read(cb.REG_ID)
    for address in (cb.REG_COMMAND, cb.REG_STATUS_CLEAR, cb.REG_PERF_CLEAR, 0x01C, 0x030,
                    0x0FC, 0x138, 0x13C, 0x300, 0xFFC):
        case.read(address)
    case.write(0x300, 0xFFFFFFFF)
    case.write(0x138, 0xFFFFFFFF)

    # Every per-target word reads back under its field mask
    for target in range(8):
        for word in range(14):
            case.write(register(target, word), generator.getrandbits(32))
            case.read(register(target, word))
    for target in range(8):
        for word in range(14):
            case.write(register(target, word), 0)

    color, fmask, cmask = surface_bases(0, high=3)
    case.configure(0, color, fmask, cmask, 4, 4, RGBA8, 2, 2, blend=BLEND_ALPHA,
                   clear=(0.5, 0.25, 0.125, 1.0))
    color1, fmask1, cmask1 = surface_bases(1, high=3)
    case.configure(1, color1, fmask1, cmask1, 2, 2, SRGB, 3, 2, blend=BLEND_MODES[2],
                   clear=(0.9, 0.1, 0.3, 0.6))

    def traffic(count, targets=(0, 1)):
        for _ in range(count):
            target = generator.choice(targets)
            samples = 4 if target == 0 else 8
            size = 4 if target == 0 else 2
            quad_x = generator.randrange(4 * size)
            quad_y = generator.randrange(4 * size)
            case.quad(target, quad_x, quad_y, random_coverage(generator, samples),
                      unit_colors(generator))

    # Blend fields changed between quads
    traffic(12)
    case.set_blend(0, BLEND_MODES[5])
    traffic(6)
    case.write(register(0, cb.CONST_LO), fp16_of(0.125) | fp16_of(0.875) << 16)
    case.set_blend(0, BLEND_MODES[4])
    traffic(6)
    case.set_logic(0, 1, 10)
    traffic(6)
    case.set_logic(0, 0, 0)

    # Out-of-range targets between valid quads
    for target in (8, 15, 11):
        case.quad(target, 1, 1, full_coverage(4), unit_colors(generator))
        traffic(2)
    case.wait_idle()
    case.read(cb.REG_STATUS, 0x6)
    case.read(cb.REG_BAD_TARGET_COUNT)
    case.write(cb.REG_STATUS_CLEAR, 0x2)
    case.read(cb.REG_STATUS, 0x6)
    case.read(cb.REG_BAD_TARGET_COUNT)

    # Rebinding a base address and a clear colour while lines are dirty
    traffic(10)
    case.write(register(0, cb.COLOR_BASE_LO), (color + 0x0080_0000) & 0xFFFFFFFF)
    traffic(10, (0,))
    case.write(register(1, cb.CLEAR_HI), fp16_of(0.2) | fp16_of(0.4) << 16)
    traffic(10)
    case.write(register(0, cb.FORMAT), RGBA16F | 2 << 4 | 1 << 8)
    traffic(8, (0,))

    # Every command in mid-traffic, with unused codes
    for code in (cb.CMD_FLUSH, 0, cb.CMD_INVALIDATE, 5, 6, 7, cb.CMD_ELIMINATE):
        traffic(4)
        case.command(code, generator.randrange(2))
    traffic(4)
    case.command(cb.CMD_FLUSH)
    case.command(cb.CMD_FAST_CLEAR, 1)
    traffic(6)
    case.command(cb.CMD_ELIMINATE, 1)
    traffic(4)

    # Quad counter
    case.wait_idle()
    case.read(cb.REG_QUAD_COUNT)
    case.write(cb.REG_PERF_CLEAR, 1)
    case.read(cb.REG_QUAD_COUNT)
    traffic(3)
    case.wait_idle()
    case.read(cb.REG_QUAD_COUNT)

    # Command codes written to ID and to an unmapped word are ignored
    case.write(cb.REG_ID, cb.CMD_FAST_CLEAR)
    case.write(0x01C, cb.CMD_FAST_CLEAR | 1 << 4)
    traffic(2)

    # Rebinding target 2 while its claimed lines are dirty (R3)
    # Tiles 0 and 1 are partly drawn after a fast clear in red, so their lines
    # hold unwritten pixels when the clear colour changes to green. The colour
    # base then moves from surface A to surface B, whose tiles 0 to 2 already
    # hold other data.
    color_a, fmask, cmask = surface_bases(2, high=3)
    color_b = color_a + 0x0080_0000
    case.configure(2, color_a, fmask, cmask, 4, 1, RGBA8, 2, 1, blend=BLEND_ALPHA,
                   clear=(1.0, 0.0, 0.0, 1.0))
    tile_bytes = 2 * 4 * 64
    for offset in range(0, 3 * tile_bytes, 64):
        case.poke(color_b + offset, bytes(generator.getrandbits(8) for _ in range(64)))
    case.command(cb.CMD_FAST_CLEAR, 2)

    def draw(target, pitch, tile, quad, coverage):
        case.quad(target, *tile_quad(pitch, tile, quad), coverage, unit_colors(generator))

    for tile in range(2):
        for quad in (0, 5, 10):
            draw(2, 4, tile, quad, samples_mask(0, 1))
    case.write(register(2, cb.CLEAR_LO), fp16_of(0.0) | fp16_of(1.0) << 16)
    case.write(register(2, cb.CLEAR_HI), fp16_of(0.0) | fp16_of(1.0) << 16)
    for tile in range(3):
        for quad in (0, 6):
            draw(2, 4, tile, quad, samples_mask(2))
    case.write(register(2, cb.COLOR_BASE_LO), color_b & 0xFFFFFFFF)
    for tile in range(4):
        for quad in (0, 7, 15):
            draw(2, 4, tile, quad, samples_mask(0, 3))
    case.command(cb.CMD_FLUSH)

    # Target register writes right behind a stream of hits (R5)
    # Each write is presented one clock after the last quad before it was
    # accepted, while that quad and those before it are still in flight. The
    # quads after its acknowledge must see the new value.
    color, fmask, cmask = surface_bases(3, high=3)
    case.configure(3, color, fmask, cmask, 2, 1, RGBA8, 1, 1, blend=BLEND_ALPHA)
    for tile in range(2):
        placed_tile(case, 3, tile, [0, 0])

    def stream(count):
        for index in range(count):
            draw(3, 2, (index >> 4) & 1, index & 15, full_coverage(2))

    stream(32)
    for write in (
            lambda: case.set_blend(3, BLEND_MODES[1]),
            lambda: case.write(register(3, cb.CONST_LO), fp16_of(0.75) | fp16_of(0.125) << 16),
            lambda: case.set_blend(3, BLEND_MODES[4]),
            lambda: case.set_logic(3, 1, 6),
            lambda: case.set_logic(3, 0, 0),
            lambda: case.write(register(3, cb.CLEAR_HI), fp16_of(0.5) | fp16_of(0.5) << 16),
            lambda: case.set_blend(1, BLEND_MODES[3]),
            lambda: case.write(register(3, cb.FORMAT), SRGB | 1 << 4 | 1 << 8)):
        stream(24)
        write()
    stream(24)
    case.read(register(3, cb.FORMAT))

    # Target register writes with quads offered behind them (R5)
    # Target 0's first two tiles are made resident, so the quads in flight at
    # each write drain quickly and the limit only tells whether the write is
    # taken while quads wait at the port. Those quads use the new value.
    pair = [quad for tile_x in range(2) for quad in tile_quads(tile_x, 0)]
    for quad_x, quad_y in pair:
        case.quad(0, quad_x, quad_y, random_coverage(generator, 4), unit_colors(generator))
    case.wait_idle()

    def resident(count):
        for _ in range(count):
            case.quad(0, *generator.choice(pair), full_coverage(4), unit_colors(generator))

    resident(24)
    case.write(register(0, cb.CONST_LO), fp16_of(0.375) | fp16_of(0.625) << 16, limit=2000)
    resident(24)
    case.set_blend(0, BLEND_MODES[7], limit=2000)
    resident(24)
    case.write(register(0, cb.COLOR_BASE_LO),
               (surface_bases(0, high=3)[0] + 0x0040_0000) & 0xFFFFFFFF, limit=2000)
    resident(16)
    case.finish()
    return case


def case_reset():
    case = Case("reset", 18)
    generator = case.random

    def setup():
        color, fmask, cmask = surface_bases(2)
        case.configure(2, color, fmask, cmask, 2, 2, RGBA8, 1, 1, blend=BLEND_ALPHA,
                       clear=(0.3, 0.3, 0.3, 1.0))

    def traffic(count):
        for _ in range(count):
            case.quad(2, generator.randrange(8), generator.randrange(8),
                      random_coverage(generator, 2, 0.0), unit_colors(generator))

    setup()
    traffic(40)
    case.reset(low_cycles=3, traffic_cycles=5, first_cycle_access=True)
    case.quad(9, 0, 0, full_coverage(2), unit_colors(generator))
    case.read(cb.REG_ID)
    case.wait_idle()
    case.read(cb.REG_STATUS, 0x6)
    case.read(cb.REG_BAD_TARGET_COUNT)
    case.read(cb.REG_QUAD_COUNT)
    case.read(register(2, cb.COLOR_BASE_LO))

    # Reset while misses and evictions are outstanding
    color, fmask, cmask = surface_bases(3)
    case.configure(3, color, fmask, cmask, 16, 16, RGBA16F, 2, 2, blend=BLEND_MODES[1])
    for k in range(24):
        case.quad(3, 4 * (k % 16) + 1, 4 * (k % 16) + 2, random_coverage(generator, 4, 0.0),
                  wide_colors(generator))
    case.reset(low_cycles=8, traffic_cycles=2, first_cycle_access=False)
    case.read(cb.REG_ID)
    setup()
    traffic(30)
    case.finish()
    return case


def case_latency():
    case = Case("latency", 19)
    generator = case.random

    # Single-fragment hit quad
    color, fmask, cmask = surface_bases(0)
    case.configure(0, color, fmask, cmask, 4, 1, RGBA8, 3, 3, blend=BLEND_ALPHA)
    resident_surface(case, 0, range(4), 8, RGBA8, 8)
    for quad_x, quad_y in tile_quads(0, 0):
        case.quad(0, quad_x, quad_y, full_coverage(8), unit_colors(generator))
    case.wait_idle()
    case.write(cb.REG_PERF_CLEAR, 1)
    case.quad(0, 1, 1, full_coverage(8), unit_colors(generator), gap=20)
    case.wait_idle()
    case.read_range(cb.REG_LAT_EXPORT_MAX, 22)
    case.read_range(cb.REG_LAT_BANK_MAX, 12)

    # Eight fragments a pixel: split one sample off at a time
    for sample in range(1, 8):
        bit = 1 << sample
        case.quad(0, 2, 2, bit | bit << 16 | bit << 32 | bit << 48, unit_colors(generator))
    case.quad(0, 2, 2, full_coverage(8), unit_colors(generator))
    case.wait_idle()
    case.write(cb.REG_PERF_CLEAR, 1)
    case.quad(0, 2, 2, full_coverage(8), unit_colors(generator), gap=20)
    case.wait_idle()
    case.read_range(cb.REG_LAT_EXPORT_MAX, 22)
    case.read_range(cb.REG_LAT_BANK_MAX, 12)

    # Adjacent quads sharing words, at full rate
    for tile_x in range(1, 4):
        for quad_x, quad_y in tile_quads(tile_x, 0):
            case.quad(0, quad_x, quad_y, full_coverage(8), unit_colors(generator))
    case.wait_idle()
    case.write(cb.REG_PERF_CLEAR, 1)
    case.measure_start()
    for tile_x in range(1, 4):
        for quad_x, quad_y in tile_quads(tile_x, 0):
            case.quad(0, quad_x, quad_y, full_coverage(8), unit_colors(generator))
    case.measure_end(1000)
    case.wait_idle()
    case.read_range(cb.REG_LAT_EXPORT_MAX, 22)
    case.read_range(cb.REG_LAT_BANK_MAX, 12)

    # Shared-word and same-pixel timing on resident single-fragment lines
    # Quads 2m and 2m + 1 of a tile put their pixels in one 64-bit macro word
    # in every bank. Target 1 has one fragment in use, so each pixel gets one
    # blend op that hits.
    color, fmask, cmask = surface_bases(1)
    case.configure(1, color, fmask, cmask, 4, 1, RGBA8, 1, 1, blend=BLEND_ALPHA)
    for tile in range(2):
        placed_tile(case, 1, tile, [0, 0])
    single = full_coverage(2)

    def draw(tile, quad, gap=0):
        case.quad(1, *tile_quad(4, tile, quad), single, unit_colors(generator), gap=gap)

    for tile in range(2):
        for quad in range(16):
            draw(tile, quad)
    case.wait_idle()

    # Q reads its word 5 to 9 idle cycles after P, once each way round (R6)
    for tile in range(2):
        for gap in range(5, 10):
            pair = 2 * (gap - 5)
            first, second = (pair, pair + 1) if tile == 0 else (pair + 1, pair)
            draw(tile, first)
            draw(tile, second, gap=gap)
            case.idle(30)

    # Two blends of one pixel 1 to 9 clocks apart, and runs of three and four
    # Counterexample NO_PIXEL_STALL of the pipeline model
    for gap in range(9):
        draw(0, 10, gap=0)
        draw(0, 10, gap=gap)
        case.idle(30)
    for count in (3, 4):
        for _ in range(count):
            draw(0, 11)
        case.idle(30)

    # Pixel A, pixel B of the same word, pixel A again, 0 to 2 idle cycles apart
    # Counterexample NO_READ_DELAY of the pipeline model
    for first_gap in range(3):
        for second_gap in range(3):
            draw(0, 12)
            draw(0, 13, gap=first_gap)
            draw(0, 12, gap=second_gap)
            case.idle(30)

    # Every set filled with resident lines, then hits on each
    # Target 5 puts one tile a way in each of the 16 sets of every bank. The
    # sets are filled twice after an INVALIDATE, so a way that stays counted
    # as held after its first use is missing the second time, and one of the
    # hits below would miss.
    color, fmask, cmask = surface_bases(5)
    case.configure(5, color, fmask, cmask, 16, 16, RGBA8, 0, 0, blend=BLEND_ALPHA)
    full_sets = [tile for set_index in range(16) for tile in tiles_in_set(5, set_index, WAYS)]
    for tile in full_sets:
        placed_tile(case, 5, tile, [0])
    for quad in range(2):
        case.command(cb.CMD_INVALIDATE)
        for tile in full_sets:
            case.quad(5, *tile_quad(16, tile, quad), full_coverage(1), unit_colors(generator))
        case.wait_idle()
    case.write(cb.REG_PERF_CLEAR, 1)
    for tile in full_sets:
        case.quad(5, *tile_quad(16, tile, 2), full_coverage(1), unit_colors(generator), gap=20)
    case.wait_idle()
    case.read_range(cb.REG_LAT_BANK_MAX, 12)

    # A miss right behind a hit on every way of set 14, in every bank
    # Tiles 0x00, 0x11 and so on of target 7 share set 14 of every bank. The
    # miss is offered the way of the last hit, whose hold is not yet counted,
    # and must be refused it for a clock. Each miss replaces the line of the
    # first hit, so the steps below put every way last once.

    # Only words away from their reset value, as each changed base or size
    # waits for a scan of every bank
    color, fmask, cmask = surface_bases(7)
    for word, value in ((cb.COLOR_BASE_LO, color), (cb.FMASK_BASE_LO, fmask),
                        (cb.CMASK_BASE_LO, cmask), (cb.SIZE, 16 | 16 << 16),
                        (cb.BLEND, BLEND_ALPHA)):
        case.write(register(7, word), value)
    crowded = tiles_in_set(7, 14, 2 * WAYS)
    for tile in crowded:
        placed_tile(case, 7, tile, [0])

    # Each bank in turn
    # The later tiles are first drawn without the bank's pixel, so that this
    # bank alone misses on them and does so in the clock after the last hit.
    # The hits cover its pixel alone, so the other banks keep the later tiles.
    # Each pass starts from an INVALIDATE, so every bank fills the set in the
    # same order.
    for bank in range(4):
        pixel = full_coverage(1) & (0xFFFF << (16 * bank))
        case.command(cb.CMD_INVALIDATE)
        for tile in crowded[:WAYS]:
            case.quad(7, *tile_quad(16, tile, 0), full_coverage(1), unit_colors(generator))
        for tile in crowded[WAYS:]:
            case.quad(7, *tile_quad(16, tile, 0), full_coverage(1) & ~pixel,
                      unit_colors(generator))
        case.wait_idle()

        # A hit on every way, then the miss
        # ways lists the bank's lines of the set in the order in which they
        # were filled. Step k starts its hits at way k, whose line the miss
        # replaces.
        ways = crowded[:WAYS]
        for step in range(WAYS):
            for offset in range(WAYS):
                case.quad(7, *tile_quad(16, ways[(step + offset) % WAYS], step + 1), pixel,
                          unit_colors(generator))
            case.quad(7, *tile_quad(16, crowded[WAYS + step], 0), full_coverage(1),
                      unit_colors(generator))
            ways[step] = crowded[WAYS + step]
            case.wait_idle()

    # A miss right behind a split that holds its destination line, in every set
    # A split of the split tile copies fragment 0 into fragment 1, and its
    # destination is the fragment-1 line, looked up in the second slot. That
    # line and the fragment-0 lines of the hit and miss tiles share one set.
    # A hit, the split and the miss follow each other at one a clock, so the
    # miss is offered the split's line while its hold is not yet counted. A
    # quad with no coverage first brings the miss tile's CMask and FMask into
    # the compression partition, so that the miss is not held there.
    # A split's source line lies in the neighbouring set, so even and odd
    # sets take separate passes. Each set makes three allocations in every
    # bank, so the sets of a pass put the split's line in alternate ways, and
    # one allocation more ahead of the second pass of each parity, in a set of
    # the other parity, swaps them.
    color, fmask, cmask = surface_bases(3)
    case.configure(3, color, fmask, cmask, 16, 16, RGBA8, 1, 1, blend=BLEND_ALPHA)
    split_tiles = [tiles_in_set(3, set_index, 1, fragment=1)[0] for set_index in range(16)]
    meetings = []
    for set_index in range(16):
        hit_tile, miss_tile = tiles_in_set(3, set_index, 2, skip=split_tiles)
        meetings.append((split_tiles[set_index], hit_tile, miss_tile))
    spares = [tiles_in_set(3, 1 - parity, 3, skip=split_tiles)[2] for parity in range(2)]
    for tile in split_tiles + [tile for meeting in meetings for tile in meeting[1:]] + spares:
        placed_tile(case, 3, tile, [0, 0])
    for parity in range(2):
        for repeat in range(2):
            case.command(cb.CMD_INVALIDATE)
            if repeat:
                case.quad(3, *tile_quad(16, spares[parity], 0), full_coverage(2),
                          unit_colors(generator))
            rounds = [(repeat, 2 * repeat, 0), (repeat + 4, 2 * repeat + 1, full_coverage(2))]
            for split_tile, hit_tile, miss_tile in meetings[parity::2]:
                for hit_quad, split_quad, miss_coverage in rounds:
                    case.quad(3, *tile_quad(16, hit_tile, hit_quad), full_coverage(2),
                              unit_colors(generator))
                    case.quad(3, *tile_quad(16, split_tile, split_quad), samples_mask(0),
                              unit_colors(generator))
                    case.quad(3, *tile_quad(16, miss_tile, repeat), miss_coverage,
                              unit_colors(generator))
                    case.wait_idle()

    # Lower bound of the latency maxima after a slow fill
    # Tile 1 of target 2 has never been read, so its quad misses in every
    # bank, and no bank can write it before the memory has answered the
    # fill, at least slow_read cycles after the read request. Both maxima
    # must reach that figure and keep it through the fast hits that follow.
    # The figures are counted modulo 256, so slow_read is kept low enough
    # that the quad's fills together stay well below 256 cycles.
    slow_read = 40
    color, fmask, cmask = surface_bases(2)
    case.configure(2, color, fmask, cmask, 2, 1, RGBA8, 1, 1, blend=BLEND_ALPHA)
    placed_tile(case, 2, 1, [0, 0])
    case.mem_mode(0, latency=slow_read)
    case.write(cb.REG_PERF_CLEAR, 1)
    case.quad(2, *tile_quad(2, 1, 0), full_coverage(2), unit_colors(generator))
    case.wait_idle()
    case.read_range(cb.REG_LAT_BANK_MAX, 255, slow_read)
    case.mem_mode(0, latency=4)
    for quad in range(1, 4):
        case.quad(2, *tile_quad(2, 1, quad), full_coverage(2), unit_colors(generator))
    case.wait_idle()
    case.read_range(cb.REG_LAT_BANK_MAX, 255, slow_read)

    # Rising latencies below the maximum
    # Each pixel of the second quad waits in its bank for the first quad's
    # write, so every bank sees a latency above the one before it, both far
    # below the fill's. Neither may replace the maximum.
    for _ in range(2):
        case.quad(2, *tile_quad(2, 1, 5), full_coverage(2), unit_colors(generator))
    case.wait_idle()
    case.read_range(cb.REG_LAT_BANK_MAX, 255, slow_read)
    case.read_range(cb.REG_LAT_EXPORT_MAX, 255, slow_read)
    case.finish()
    return case


def case_random():
    case = Case("random", 20)
    generator = case.random
    layouts = [
        (0, RGBA8, 2, 2, 3, 2),
        (3, SRGB, 3, 1, 2, 2),
        (5, RGBA16F, 4, 3, 2, 1),
        (7, 3, 4, 2, 1, 2),
    ]
    for target, fmt, samples_log2, fragments_log2, width, height in layouts:
        color, fmask, cmask = surface_bases(target, high=target)
        case.configure(target, color, fmask, cmask, width, height, fmt, samples_log2,
                       fragments_log2, blend=generator.choice(BLEND_MODES),
                       clear=(generator.random(), generator.random(), generator.random(), 1.0))
        if target in (0, 5):
            resident_surface(case, target, range(width * height), 1 << fragments_log2, fmt,
                             1 << samples_log2, plane_code=min(fragments_log2, 2))

    for step in range(220):
        pick = generator.random()
        target, fmt, samples_log2, fragments_log2, width, height = generator.choice(layouts)
        if pick < 0.85:
            quad_x = generator.randrange(4 * width)
            quad_y = generator.randrange(4 * height)
            colors = wide_colors(generator) if fmt == RGBA16F else unit_colors(generator)
            case.quad(target, quad_x, quad_y,
                      random_coverage(generator, 1 << samples_log2, 0.1), colors,
                      gap=generator.choice((0, 0, 0, 3)))
        elif pick < 0.9:
            case.set_blend(target, generator.choice(BLEND_MODES + [BLEND_OFF]))
        elif pick < 0.93 and fmt == RGBA8:
            case.set_logic(target, generator.randrange(2), generator.randrange(16))
        elif pick < 0.95:
            case.quad(8 + generator.randrange(8), 0, 0, full_coverage(2), unit_colors(generator))
        elif pick < 0.97:
            case.command(generator.choice((cb.CMD_FLUSH, cb.CMD_INVALIDATE, cb.CMD_ELIMINATE)),
                         target)
        elif pick < 0.98:
            case.command(cb.CMD_FLUSH)
            case.command(cb.CMD_FAST_CLEAR, target)
        else:
            case.write(register(target, cb.CLEAR_LO),
                       fp16_of(generator.random()) | fp16_of(generator.random()) << 16)
    case.finish()
    return case


def case_tile_alias():
    case = Case("tile_alias", 21)
    generator = case.random

    # Two quads naming tile 2 from different rows
    # Quad A lies in tile (0, 1) and quad B in tile (2, 0), past the two-tile
    # width, so B must find the FMask line that A left dirty. The tiles have
    # no planes, and their FMask memory holds stale ones, so that a read of
    # plane 0 for B gives wrong pointers.
    case.mem_mode(0, latency=2)
    color, fmask, cmask = surface_bases(0)
    replace = blend_word(enable=0, src=ZERO, dst=ZERO, src_alpha=ZERO, dst_alpha=ZERO)
    case.configure(0, color, fmask, cmask, 2, 3, RGBA8, 1, 1, blend=replace)
    config = case.model.target(0)
    for tile in range(8):
        placed_tile(case, 0, tile, [0, 0])
        case.poke(config.fmask_address(tile), bytes([0xFF]) * 512)
    assert config.tile_index(0, 1) == config.tile_index(2, 0) == 2
    case.quad(0, 0, 5, 0x0001_0001_0002_0002, unit_colors(generator))
    case.quad(0, 10, 0, 0x0001_0000_0003_0003, unit_colors(generator), gap=50)
    case.command(cb.CMD_FLUSH)

    # Target of width 0
    # Every row names tile tile_x, and quads 5 and 6 of each tile are drawn
    # from rows 0 to 5 with overlapping samples. Tiles 0 to 2 start with one
    # plane and tile 3 starts fast-cleared.
    color, fmask, cmask = surface_bases(1)
    case.configure(1, color, fmask, cmask, 0, 4, RGBA8, 2, 2, blend=BLEND_ALPHA,
                   clear=(0.25, 0.5, 0.75, 1.0))
    resident_surface(case, 1, range(3), 4, RGBA8, 4, plane_code=1)
    for step in range(24):
        if step == 16:
            case.set_blend(1, BLEND_OFF)
        tile_x = generator.randrange(4)
        tile_y = generator.randrange(6)
        quad = generator.choice((5, 6))
        case.quad(1, 4 * tile_x + (quad & 3), 4 * tile_y + (quad >> 2),
                  random_coverage(generator, 4, 0.1), unit_colors(generator))
    case.command(cb.CMD_FLUSH)

    # Seeded traffic past the width and below the height
    # Each quad picks one of 12 tiles and then any row that names it, so the
    # FMask lines of the 12 tiles are evicted and read again. Tiles 9 to 11
    # start fast-cleared.
    pitch = 3
    color, fmask, cmask = surface_bases(2)
    case.configure(2, color, fmask, cmask, pitch, 2, RGBA8, 3, 2, blend=BLEND_ALPHA)
    resident_surface(case, 2, range(9), 4, RGBA8, 8, plane_code=2)
    case.mem_mode(REORDER, latency=8)
    for _ in range(60):
        tile = generator.randrange(12)
        tile_y = generator.randrange(tile // pitch + 1)
        tile_x = tile - pitch * tile_y
        quad = generator.choice((0, 5, 10, 15))
        case.quad(2, 4 * tile_x + (quad & 3), 4 * tile_y + (quad >> 2),
                  random_coverage(generator, 8), unit_colors(generator),
                  gap=generator.choice((0, 0, 0, 3)))
    case.mem_mode(0, latency=4)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
RUNS = {
    "workload": case_workload,
    "formats": case_formats,
    "eqaa": case_eqaa,
    "fastclear": case_fastclear,
    "evict": case_evict,
    "axi": case_axi,
    "regs": case_regs,
    "reset": case_reset,
    "latency": case_latency,
    "random": case_random,
    "tile_alias": case_tile_alias,
}


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/NAME for each run")
    parser.add_argument("names", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.names:
        case = RUNS[name]()
        folder = case.save()
        failures = stimulus.check_case(folder)
        if failures:
            raise SystemExit(f"{name}: replay differs: {failures[:3]}")
        changed = len(case.model.expected_memory())
        print(f"{name:<10} {len(case.records):>6} records {case.quads:>6} quads "
              f"{changed:>6} beats changed")


if __name__ == "__main__":
    main()
