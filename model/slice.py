# ============================================================================
# slice.py
# Transaction-level reference model of the slice
# ============================================================================
"""The model runs quads, register accesses and commands in record order.

Caches have no size here: a line stays from its fill or claim until a
command or a target rebinding removes it.  The slice's own evictions write
back a line's whole content and refill the same bytes, so they do not
change the memory image after the final flush.
"""

from model import formats, fp16
from model.memory import Memory

ID_VALUE = 0x5CB00001
UNKNOWN = 0xF

# Global registers
REG_ID = 0x000
REG_COMMAND = 0x004
REG_STATUS = 0x008
REG_STATUS_CLEAR = 0x00C
REG_ERR_ADDR_LO = 0x010
REG_ERR_ADDR_HI = 0x014
REG_BAD_TARGET_COUNT = 0x018
REG_QUAD_COUNT = 0x020
REG_LAT_EXPORT_MAX = 0x024
REG_LAT_BANK_MAX = 0x028
REG_PERF_CLEAR = 0x02C

# Per-target words
COLOR_BASE_LO, COLOR_BASE_HI, FMASK_BASE_LO, FMASK_BASE_HI = 0, 1, 2, 3
CMASK_BASE_LO, CMASK_BASE_HI, SIZE, FORMAT = 4, 5, 6, 7
BLEND, LOGIC_OP, CLEAR_LO, CLEAR_HI, CONST_LO, CONST_HI = 8, 9, 10, 11, 12, 13

TARGET_WORD_MASKS = (
    0xFFFFFFC0, 0x000000FF, 0xFFFFFE00, 0x000000FF,
    0xFFFFFFE0, 0x000000FF, 0x0FFF0FFF, 0x00000373,
    0xF7FFFFFF, 0x000000F1, 0xFFFFFFFF, 0xFFFFFFFF,
    0xFFFFFFFF, 0xFFFFFFFF,
)

# Writes to these words rebind the surface, so the target is written back first
REBINDING_WORDS = {COLOR_BASE_LO, COLOR_BASE_HI, FMASK_BASE_LO, FMASK_BASE_HI,
                   CMASK_BASE_LO, CMASK_BASE_HI, SIZE, FORMAT, CLEAR_LO, CLEAR_HI}

# Commands
CMD_FLUSH = 1
CMD_INVALIDATE = 2
CMD_FAST_CLEAR = 3
CMD_ELIMINATE = 4

# Logic operations on bytes
LOGIC_OPS = (
    lambda s, d: 0x00,
    lambda s, d: 0xFF,
    lambda s, d: s,
    lambda s, d: ~s,
    lambda s, d: d,
    lambda s, d: ~d,
    lambda s, d: s & d,
    lambda s, d: ~(s & d),
    lambda s, d: s | d,
    lambda s, d: ~(s | d),
    lambda s, d: s ^ d,
    lambda s, d: ~(s ^ d),
    lambda s, d: s & ~d,
    lambda s, d: ~s & d,
    lambda s, d: s | ~d,
    lambda s, d: ~s | d,
)
LOGIC_COPY = 2


# ----------------------------------------------------------------------------
# Target configuration
# ----------------------------------------------------------------------------
class Target:
    def __init__(self, words):
        self.words = words

    def field(self, word, low, width):
        return (self.words[word] >> low) & ((1 << width) - 1)

    @property
    def color_base(self):
        return (self.words[COLOR_BASE_HI] & 0xFF) << 32 | (self.words[COLOR_BASE_LO] & 0xFFFFFFC0)

    @property
    def fmask_base(self):
        return (self.words[FMASK_BASE_HI] & 0xFF) << 32 | (self.words[FMASK_BASE_LO] & 0xFFFFFE00)

    @property
    def cmask_base(self):
        return (self.words[CMASK_BASE_HI] & 0xFF) << 32 | (self.words[CMASK_BASE_LO] & 0xFFFFFFE0)

    @property
    def pitch(self):
        return self.field(SIZE, 0, 12)

    @property
    def height(self):
        return self.field(SIZE, 16, 12)

    @property
    def format(self):
        return formats.effective_format(self.field(FORMAT, 0, 2))

    @property
    def samples(self):
        return 1 << self.field(FORMAT, 4, 3)

    @property
    def fragments(self):
        return 1 << self.field(FORMAT, 8, 2)

    @property
    def lines_per_position(self):
        return 2 if self.format == formats.RGBA16F else 1

    @property
    def write_mask(self):
        return self.field(BLEND, 28, 4)

    @property
    def logic_enabled(self):
        return bool(self.words[LOGIC_OP] & 1) and self.format == formats.RGBA8

    @property
    def blend_enabled(self):
        return bool(self.words[BLEND] & 1) and not self.logic_enabled

    @property
    def logic_op(self):
        return self.field(LOGIC_OP, 4, 4)

    def channels(self, low_word):
        low, high = self.words[low_word], self.words[low_word + 1]
        return [low & 0xFFFF, low >> 16, high & 0xFFFF, high >> 16]

    @property
    def clear_packed(self):
        return formats.pack(self.format, self.channels(CLEAR_LO))

    def tile_index(self, tile_x, tile_y):
        return (tile_y * self.pitch + tile_x) & 0xFFFFFF

    def color_line_address(self, tile, fragment, position, half):
        lines = self.lines_per_position
        stride = self.fragments * 4 * lines * 64
        offset = ((fragment * 4 + position) * lines + half) * 64
        return (self.color_base + tile * stride + offset) & 0xFFFFFFFFFF

    def fmask_address(self, tile):
        return (self.fmask_base + tile * 512) & 0xFFFFFFFFFF

    def cmask_word_address(self, tile):
        return (self.cmask_base + (tile >> 4) * 8) & 0xFFFFFFFFFF


# ----------------------------------------------------------------------------
# Cache lines
# ----------------------------------------------------------------------------
class ColorLine:
    def __init__(self, target, position, data, dirty):
        self.target = target
        self.position = position
        self.data = bytearray(data)
        self.dirty = dirty


class FmaskLine:
    def __init__(self, target, address, pointers, plane_code, dirty):
        self.target = target
        self.address = address
        self.pointers = pointers
        self.plane_code = plane_code
        self.dirty = dirty


class CmaskWord:
    def __init__(self, target, value, dirty):
        self.target = target
        self.value = value
        self.dirty = dirty


def plane_count(code):
    return (0, 1, 2, 4)[code & 3]


def pointer_need(pointer):
    if pointer == 0:
        return 0
    if pointer == 1:
        return 1
    if pointer <= 3:
        return 2
    return 3


# ----------------------------------------------------------------------------
# Fragment allocation
# ----------------------------------------------------------------------------
class Op:
    def __init__(self, src_frag, dst_frag, fresh):
        self.src_frag = src_frag
        self.dst_frag = dst_frag
        self.fresh = fresh

    def __repr__(self):
        return f"Op({self.src_frag}->{self.dst_frag}{' fresh' if self.fresh else ''})"


def allocate(pointers, coverage, samples, fragments, opaque, recolor_unknown):
    """One pixel: returns new pointers and its fragment operations."""
    pointers = list(pointers[:samples])
    covered = [s for s in range(samples) if (coverage >> s) & 1]
    ops = []

    if opaque and len(covered) == samples:
        return [0] * samples, [Op(0, 0, True)]

    def lowest_free():
        used = set(pointers)
        for slot in range(fragments):
            if slot not in used:
                return slot
        return None

    # Fragments are found on the pointers as they were before this quad
    original = list(pointers)
    for fragment in range(fragments):
        members = [s for s in range(samples) if original[s] == fragment]
        moving = [s for s in members if s in covered]
        if not moving:
            continue
        if len(moving) == len(members):
            ops.append(Op(fragment, fragment, False))
            continue
        slot = lowest_free()
        if slot is None:
            for s in moving:
                pointers[s] = UNKNOWN
            continue
        for s in moving:
            pointers[s] = slot
        ops.append(Op(fragment, slot, False))

    unknown = [s for s in covered if pointers[s] == UNKNOWN]
    if unknown and recolor_unknown:
        slot = lowest_free()
        if slot is not None:
            for s in unknown:
                pointers[s] = slot
            ops.append(Op(slot, slot, True))

    return pointers, ops


def pack_pointers(pointers):
    word = 0
    for s, pointer in enumerate(pointers):
        word |= pointer << (4 * s)
    return word


def unpack_pointers(word, samples):
    return [(word >> (4 * s)) & 0xF for s in range(samples)]


# ----------------------------------------------------------------------------
# Blend
# ----------------------------------------------------------------------------
def one_minus(h):
    return fp16.sub(fp16.ONE, h)


def blend_factor(code, channel, source, dest, constant):
    alpha = channel == 3
    if code == 1:
        return fp16.ONE
    if code == 2:
        return source[channel]
    if code == 3:
        return one_minus(source[channel])
    if code == 4:
        return source[3]
    if code == 5:
        return one_minus(source[3])
    if code == 6:
        return dest[3]
    if code == 7:
        return one_minus(dest[3])
    if code == 8:
        return dest[channel]
    if code == 9:
        return one_minus(dest[channel])
    if code == 10:
        return fp16.ONE if alpha else fp16.minimum(source[3], one_minus(dest[3]))
    if code == 11:
        return constant[channel]
    if code == 12:
        return one_minus(constant[channel])
    return fp16.ZERO


def blend_channel(operation, source, dest, source_factor, dest_factor):
    if operation == 3:
        return fp16.minimum(source, dest)
    if operation == 4:
        return fp16.maximum(source, dest)
    source_term = fp16.mul(source, source_factor)
    dest_term = fp16.mul(dest, dest_factor)
    if operation == 1:
        return fp16.sub(source_term, dest_term)
    if operation == 2:
        return fp16.sub(dest_term, source_term)
    return fp16.add(source_term, dest_term)


def blend(target, source, dest):
    constant = target.channels(CONST_LO)
    out = []
    for channel in range(4):
        if channel < 3:
            source_code = target.field(BLEND, 1, 5)
            dest_code = target.field(BLEND, 6, 5)
            operation = target.field(BLEND, 11, 3)
        else:
            source_code = target.field(BLEND, 14, 5)
            dest_code = target.field(BLEND, 19, 5)
            operation = target.field(BLEND, 24, 3)
        source_factor = blend_factor(source_code, channel, source, dest, constant)
        dest_factor = blend_factor(dest_code, channel, source, dest, constant)
        out.append(blend_channel(operation, source[channel], dest[channel],
                                 source_factor, dest_factor))
    return out


def shade_pixel(target, source, dest_bits):
    """Stored result of one operation from source FP16 and stored destination."""
    fmt = target.format
    width = 16 if fmt == formats.RGBA16F else 8
    channel_mask = (1 << width) - 1

    if target.logic_enabled:
        function = LOGIC_OPS[target.logic_op]
        result = 0
        for channel in range(4):
            s = fp16.pack_unorm8(source[channel])
            d = (dest_bits >> (8 * channel)) & 0xFF
            result |= (function(s, d) & 0xFF) << (8 * channel)
    elif target.blend_enabled:
        result = formats.pack(fmt, blend(target, source, formats.unpack(fmt, dest_bits)))
    else:
        result = formats.pack(fmt, source)

    merged = 0
    for channel in range(4):
        chosen = result if (target.write_mask >> channel) & 1 else dest_bits
        merged |= ((chosen >> (width * channel)) & channel_mask) << (width * channel)
    return merged


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
class Slice:
    def __init__(self, initial_image=None):
        self.initial = Memory(initial_image)
        self.reset()

    def reset(self):
        self.memory = self.initial.copy()
        self.target_words = [[0] * 14 for _ in range(8)]
        self.color = {}
        self.fmask = {}
        self.cmask = {}
        self.bad_target = False
        self.axi_error = False
        self.error_address = 0
        self.bad_target_count = 0
        self.quad_count = 0
        self.error_beat = None
        self.owners = {}

    def target(self, index):
        return Target(self.target_words[index])

    # ------------------------------------------------------------------------
    # Memory access with error responses
    # ------------------------------------------------------------------------
    def check_error(self, address, length):
        if self.error_beat is None:
            return
        if address <= self.error_beat < address + length and not self.axi_error:
            self.axi_error = True
            self.error_address = address

    def own_beats(self, address, length, owner):
        # Surfaces that share memory behave differently in the slice's caches
        for beat in range(address & ~0x1F, address + length, 32):
            if self.owners.setdefault(beat, owner) != owner:
                raise RuntimeError(f"beat {beat:x} used as {owner} and {self.owners[beat]}")

    def mem_read(self, address, length, owner):
        self.own_beats(address, length, owner)
        self.check_error(address, length)
        return self.memory.read(address, length)

    def mem_write(self, address, data, owner, strobe=None):
        self.own_beats(address, len(data), owner)
        self.check_error(address, len(data))
        self.memory.write(address, data, strobe)

    # ------------------------------------------------------------------------
    # CMask
    # ------------------------------------------------------------------------
    def cmask_word(self, target_index, tile):
        address = self.target(target_index).cmask_word_address(tile)
        word = self.cmask.get(address)
        if word is None:
            beat_address = address & ~0x1F
            beat = self.mem_read(beat_address, 32, ("cmask", target_index))
            lane = (address >> 3) & 3
            value = int.from_bytes(beat[8 * lane:8 * lane + 8], "little")
            word = CmaskWord(target_index, value, False)
            self.cmask[address] = word
        return word

    def cmask_code(self, target_index, tile):
        return (self.cmask_word(target_index, tile).value >> (4 * (tile & 15))) & 0xF

    def set_cmask_code(self, target_index, tile, code):
        word = self.cmask_word(target_index, tile)
        shift = 4 * (tile & 15)
        value = (word.value & ~(0xF << shift)) | ((code & 0x7) << shift)
        if value != word.value:
            word.value = value
            word.dirty = True

    def write_back_cmask(self, address, word):
        beat_address = address & ~0x1F
        lane = (address >> 3) & 3
        data = bytearray(32)
        data[8 * lane:8 * lane + 8] = word.value.to_bytes(8, "little")
        self.mem_write(beat_address, data, ("cmask", word.target), 0xFF << (8 * lane))
        word.dirty = False

    # ------------------------------------------------------------------------
    # FMask
    # ------------------------------------------------------------------------
    def fmask_line(self, target_index, tile, code):
        key = (target_index, tile)
        line = self.fmask.get(key)
        if line is None:
            target = self.target(target_index)
            address = target.fmask_address(tile)
            pointers = [[0] * 16 for _ in range(4)]
            for plane in range(plane_count(code)):
                data = self.mem_read(address + 128 * plane, 128, ("fmask", target_index))
                for position in range(4):
                    bits = int.from_bytes(data[32 * position:32 * position + 32], "little")
                    for quad in range(16):
                        for sample in range(16):
                            if (bits >> (16 * quad + sample)) & 1:
                                pointers[position][quad] |= 1 << (4 * sample + plane)
            line = FmaskLine(target_index, address, pointers, code & 3, False)
            self.fmask[key] = line
        return line

    def write_back_fmask(self, line):
        for plane in range(plane_count(line.plane_code)):
            data = bytearray()
            for position in range(4):
                bits = 0
                for quad in range(16):
                    word = line.pointers[position][quad]
                    for sample in range(16):
                        if (word >> (4 * sample + plane)) & 1:
                            bits |= 1 << (16 * quad + sample)
                data += bits.to_bytes(32, "little")
            self.mem_write(line.address + 128 * plane, data, ("fmask", line.target))
        line.dirty = False

    # ------------------------------------------------------------------------
    # Colour
    # ------------------------------------------------------------------------
    def color_line(self, target_index, tile, fragment, position, half):
        address = self.target(target_index).color_line_address(tile, fragment, position, half)
        line = self.color.get(address)
        if line is None:
            data = self.mem_read(address, 64, ("color", target_index))
            line = ColorLine(target_index, position, data, False)
            self.color[address] = line
        return line

    def claim(self, target_index, tile):
        target = self.target(target_index)
        pixel_bytes = formats.bytes_per_pixel(target.format)
        fill = target.clear_packed.to_bytes(pixel_bytes, "little") * (64 // pixel_bytes)
        for position in range(4):
            for half in range(target.lines_per_position):
                address = target.color_line_address(tile, 0, position, half)
                if address not in self.color:
                    self.color[address] = ColorLine(target_index, position, fill, True)

    def write_back_color(self, address, line):
        self.mem_write(address, line.data, ("color", line.target))
        line.dirty = False

    # ------------------------------------------------------------------------
    # Quads
    # ------------------------------------------------------------------------
    def quad(self, target_index, quad_x, quad_y, coverage, colors):
        """colors: 16 FP32 patterns, pixel p channel c at index 4p + c."""
        if target_index >= 8:
            self.bad_target = True
            self.bad_target_count = min(self.bad_target_count + 1, 0xFFFFFFFF)
            return
        self.quad_count = (self.quad_count + 1) & 0xFFFFFFFF

        target = self.target(target_index)
        clamp = target.format != formats.RGBA16F
        tile = target.tile_index(quad_x >> 2, quad_y >> 2)
        quad = ((quad_y & 3) << 2) | (quad_x & 3)
        samples = target.samples
        fragments = target.fragments

        code = self.cmask_code(target_index, tile)
        cleared = not (code & 0x4)
        if cleared:
            self.claim(target_index, tile)
            self.fmask[(target_index, tile)] = FmaskLine(
                target_index, target.fmask_address(tile), [[0] * 16 for _ in range(4)], 0, False)
            code = 0x4
        fmask = self.fmask_line(target_index, tile, code)

        no_dest = not target.blend_enabled and (
            not target.logic_enabled or target.logic_op == LOGIC_COPY)
        opaque = no_dest and target.write_mask == 0xF
        recolor_unknown = not target.blend_enabled and not target.logic_enabled

        plane_code = code & 3
        for position in range(4):
            pixel_coverage = (coverage >> (16 * position)) & ((1 << samples) - 1)
            old_word = fmask.pointers[position][quad]
            old = unpack_pointers(old_word, samples)
            new, ops = allocate(old, pixel_coverage, samples, fragments, opaque, recolor_unknown)
            kept = old_word & ~((1 << (4 * samples)) - 1) & 0xFFFFFFFFFFFFFFFF
            new_word = kept | pack_pointers(new)
            if new_word != old_word:
                fmask.pointers[position][quad] = new_word
                fmask.dirty = True
            for pointer in new:
                plane_code = max(plane_code, pointer_need(pointer))

            source = [fp16.from_fp32(colors[4 * position + c], clamp) for c in range(4)]
            for op in ops:
                self.run_op(target_index, tile, position, quad, op, source)

        fmask.plane_code = plane_code
        self.set_cmask_code(target_index, tile, 0x4 | plane_code)

    def run_op(self, target_index, tile, position, quad, op, source):
        target = self.target(target_index)
        if target.format == formats.RGBA16F:
            half, offset, size = quad >> 3, 8 * (quad & 7), 8
        else:
            half, offset, size = 0, 4 * quad, 4

        if op.fresh:
            dest_bits = 0
        else:
            line = self.color_line(target_index, tile, op.src_frag, position, half)
            dest_bits = int.from_bytes(line.data[offset:offset + size], "little")

        result = shade_pixel(target, source, dest_bits)
        line = self.color_line(target_index, tile, op.dst_frag, position, half)
        line.data[offset:offset + size] = result.to_bytes(size, "little")
        line.dirty = True

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------
    def write_back(self, target_index=None, invalidate=False):
        for address, line in list(self.color.items()):
            if target_index is None or line.target == target_index:
                if line.dirty:
                    self.write_back_color(address, line)
                if invalidate:
                    del self.color[address]
        for key, line in list(self.fmask.items()):
            if target_index is None or line.target == target_index:
                if line.dirty:
                    self.write_back_fmask(line)
                if invalidate:
                    del self.fmask[key]
        for address, word in list(self.cmask.items()):
            if target_index is None or word.target == target_index:
                if word.dirty:
                    self.write_back_cmask(address, word)
                if invalidate:
                    del self.cmask[address]

    def check_discard(self, table, limit, group):
        """Refuse to drop a dirty line that the slice may have evicted already.

        The model keeps every line, while the slice's caches evict and write
        back. Dropping a dirty line is only predictable while its cache holds
        too few lines for any eviction, whatever the size and hash.
        """
        counts = {}
        for line in table.values():
            counts[group(line)] = counts.get(group(line), 0) + 1
        if counts and max(counts.values()) > limit:
            raise RuntimeError("fast clear drops dirty lines that may have been evicted")

    def fast_clear(self, target_index):
        caches = (
            (self.color, 2, lambda line: line.position),
            (self.fmask, 1, lambda line: 0),
            (self.cmask, 1, lambda line: 0),
        )
        for table, limit, group in caches:
            if any(line.dirty and line.target == target_index for line in table.values()):
                self.check_discard(table, limit, group)
            for key, line in list(table.items()):
                if line.target == target_index:
                    del table[key]

        target = self.target(target_index)
        words = (target.pitch * target.height + 15) // 16
        first = target.cmask_base
        last = first + 8 * words
        beat = first & ~0x1F
        while beat < last:
            strobe = 0
            for byte in range(32):
                if first <= beat + byte < last:
                    strobe |= 1 << byte
            self.mem_write(beat, bytes(32), ("cmask", target_index), strobe)
            beat += 32

    def eliminate(self, target_index):
        target = self.target(target_index)
        pixel_bytes = formats.bytes_per_pixel(target.format)
        fill = target.clear_packed.to_bytes(pixel_bytes, "little") * (64 // pixel_bytes)
        for tile in range(target.pitch * target.height):
            if self.cmask_code(target_index, tile) & 0x4:
                continue
            for position in range(4):
                for half in range(target.lines_per_position):
                    address = target.color_line_address(tile, 0, position, half)
                    if address in self.color:
                        raise RuntimeError(f"line {address:x} cached in a cleared tile")
                    self.mem_write(address, fill, ("color", target_index))
            self.set_cmask_code(target_index, tile, 0x4)
        for address, word in self.cmask.items():
            if word.target == target_index and word.dirty:
                self.write_back_cmask(address, word)

    def command(self, value):
        code = value & 0x7
        target_index = (value >> 4) & 0x7
        if code == CMD_FLUSH:
            self.write_back()
        elif code == CMD_INVALIDATE:
            self.write_back(invalidate=True)
        elif code == CMD_FAST_CLEAR:
            self.fast_clear(target_index)
        elif code == CMD_ELIMINATE:
            self.eliminate(target_index)

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------
    def reg_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == REG_COMMAND:
            self.command(data)
        elif address == REG_STATUS_CLEAR:
            if data & 0x2:
                self.bad_target = False
            if data & 0x4:
                self.axi_error = False
        elif address == REG_PERF_CLEAR:
            self.quad_count = 0
        elif 0x100 <= address < 0x300:
            target_index = (address - 0x100) >> 6
            word = ((address - 0x100) >> 2) & 0xF
            if word < 14:
                if word in REBINDING_WORDS:
                    self.write_back(target_index, invalidate=True)
                self.target_words[target_index][word] = data & TARGET_WORD_MASKS[word]

    def reg_read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (int(self.bad_target) << 1) | (int(self.axi_error) << 2)
        if address == REG_ERR_ADDR_LO:
            return self.error_address & 0xFFFFFFFF
        if address == REG_ERR_ADDR_HI:
            return (self.error_address >> 32) & 0xFF
        if address == REG_BAD_TARGET_COUNT:
            return self.bad_target_count
        if address == REG_QUAD_COUNT:
            return self.quad_count
        if 0x100 <= address < 0x300:
            word = ((address - 0x100) >> 2) & 0xF
            if word < 14:
                return self.target_words[(address - 0x100) >> 6][word]
        return 0

    def mem_mode(self, flags, address):
        self.error_beat = address & ~0x1F if flags & 0x8 else None

    # ------------------------------------------------------------------------
    # Result
    # ------------------------------------------------------------------------
    def expected_memory(self):
        return self.memory.differences(self.initial)
