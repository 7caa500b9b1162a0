#!/usr/bin/env python3
# ============================================================================
# stimulus.py
# Testbench record files and their replay on the model
# ============================================================================
import pathlib
import sys

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.slice import Slice  # noqa: E402

# Record kinds
END = 0
QUAD = 1
REG_WRITE = 2
REG_READ = 3
REG_READ_RANGE = 4
IDLE = 5
WAIT_IDLE = 6
RESET = 7
MEASURE_START = 8
MEASURE_END = 9
MEM_MODE = 10

# Field positions (low bit, width)
FIELDS = {
    "kind": (0, 8),
    "flags": (8, 8),
    "count": (16, 16),
    "target": (32, 4),
    "quad_x": (36, 14),
    "quad_y": (50, 14),
    "coverage": (64, 64),
    "color": (128, 512),
    "reg_addr": (640, 12),
    "reg_data": (652, 32),
    "reg_mask": (684, 32),
    "address": (716, 40),
}

RECORD_DIGITS = 256
MEMORY_DIGITS = 74
MEMORY_END = (1 << 296) - 1


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
def encode_record(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def decode_record(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


def colors_to_field(colors):
    field = 0
    for index, bits in enumerate(colors):
        field |= (bits & 0xFFFFFFFF) << (32 * index)
    return field


def field_to_colors(field):
    return [(field >> (32 * index)) & 0xFFFFFFFF for index in range(16)]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_header(out, header):
    for line in header:
        out.write(f"// {line}\n")


def data_lines(path):
    """Words of a record or image file, without its comment lines."""
    lines = pathlib.Path(path).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.lstrip().startswith("//")]


def write_records(path, records, header=()):
    with open(path, "w") as out:
        write_header(out, header)
        for word in records:
            out.write(f"{word:0{RECORD_DIGITS}x}\n")


def read_records(path):
    return [int(line, 16) for line in data_lines(path)]


def write_memory(path, beats, header=()):
    with open(path, "w") as out:
        write_header(out, header)
        for address in sorted(beats):
            data = int.from_bytes(bytes(beats[address]), "little")
            out.write(f"{(address << 256) | data:0{MEMORY_DIGITS}x}\n")
        out.write(f"{MEMORY_END:0{MEMORY_DIGITS}x}\n")


def read_memory(path):
    beats = {}
    for line in data_lines(path):
        word = int(line, 16)
        if word == MEMORY_END:
            break
        address = word >> 256
        beats[address] = (word & ((1 << 256) - 1)).to_bytes(32, "little")
    return beats


# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------
def replay(records, initial_image):
    """Run the records on the model; returns the model and the failed reads."""
    model = Slice(initial_image)
    failures = []
    for number, word in enumerate(records):
        record = decode_record(word)
        kind = record["kind"]
        if kind == END:
            break
        if kind == QUAD:
            model.quad(record["target"], record["quad_x"], record["quad_y"],
                       record["coverage"], field_to_colors(record["color"]))
        elif kind == REG_WRITE:
            model.reg_write(record["reg_addr"], record["reg_data"])
        elif kind == REG_READ:
            value = model.reg_read(record["reg_addr"])
            if (value ^ record["reg_data"]) & record["reg_mask"]:
                failures.append((number, record["reg_addr"], value, record["reg_data"]))
        elif kind == RESET:
            model.reset()
        elif kind == MEM_MODE:
            model.mem_mode(record["flags"], record["address"])
    return model, failures


def check_case(folder):
    folder = pathlib.Path(folder)
    records = read_records(folder / "stim.memh")
    initial = read_memory(folder / "mem_init.memh")
    expected = read_memory(folder / "mem_expect.memh")
    model, failures = replay(records, initial)
    predicted = model.expected_memory()
    if predicted != expected:
        failures.append(("memory", len(predicted), len(expected)))
    return failures


def main(arguments):
    status = 0
    for folder in arguments:
        failures = check_case(folder)
        print(f"{folder}: {'PASS' if not failures else failures[:5]}")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
