#!/usr/bin/env python3
# ============================================================================
# trim_obstructions.py
# Partition view's obstructions fitted to its pins
# ============================================================================
# python3 flow/trim_obstructions.py VIEW.lef CUTS.txt
#
# The abstract writer keeps a partition's own shapes within 1 um of its
# edge and closes each layer inside that band with one obstruction. It also
# lists the metal of every pin as an obstruction, and the inner obstruction
# of a layer covers the supply straps that carry the partition's supply
# pins. The top's router counts a fault where a pin lies under an
# obstruction. An obstruction that touches a pin is the pin's own metal.
# Within the band, where the top reaches the pin, it becomes part of the
# pin, so that the top may join it and other nets keep their distance; taken
# out instead, it let the top's wires of other nets run over it, which
# shorted them in the merged GDS. Beyond the band it loses only the area of
# the pins on its layer: taken out whole, the inner obstruction of a layer
# opened the partition's inner area on that layer to the top's wires.
#
# The writer leaves out cut layers. CUTS.txt lists every cut within the
# band (layer and corners in microns, one a line), and each becomes an
# obstruction, so that the top's router keeps its own cuts at the pins
# clear of them.
#
# The view is rewritten in place.

import re
import sys
from decimal import Decimal

SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
BAND = Decimal(1)
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
BIN = Decimal(2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(rect, hole):
    """Pieces of rect outside hole, which overlaps it."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    if x1 < hx1:
        pieces.append((x1, y1, hx1, y2))
    if hx2 < x2:
        pieces.append((hx2, y1, x2, y2))
    mx1, mx2 = max(x1, hx1), min(x2, hx2)
    if y1 < hy1:
        pieces.append((mx1, y1, mx2, hy1))
    if hy2 < y2:
        pieces.append((mx1, hy2, mx2, y2))
    return pieces


def clip(rect, width, height):
    """The part of a shape inside the edge band's inner border, or None."""
    x1, y1, x2, y2 = rect
    x1, y1 = max(x1, BAND), max(y1, BAND)
    x2, y2 = min(x2, width - BAND), min(y2, height - BAND)
    if x1 >= x2 or y1 >= y2:
        return None
    return (x1, y1, x2, y2)


def bins(rect):
    return range(int(rect[0] // BIN) - 1, int(rect[2] // BIN) + 2)


def walk(lines):
    """Each line with its section (pin, obs or None), pin name and layer."""
    section = pin = layer = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("PIN "):
            section, pin = "pin", stripped.split()[1]
        elif stripped == "OBS":
            section = "obs"
        elif stripped.startswith("END") and section == "obs":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        yield line, section, pin, layer


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trim_obstructions.py VIEW.lef CUTS.txt")
    path, cuts_path = sys.argv[1:]
    with open(path) as handle:
        lines = handle.read().split("\n")

    # Cuts in the edge band, by layer
    cuts = {}
    with open(cuts_path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            try:
                rect = tuple(Decimal(value) for value in fields[1:])
            except ArithmeticError:
                rect = ()
            if len(rect) != 4 or not (rect[0] < rect[2] and rect[1] < rect[3]):
                sys.exit(f"trim_obstructions: {cuts_path}:{number}: not a cut: {line.strip()}")
            cuts.setdefault(fields[0], []).append(rect)
    if not cuts:
        sys.exit(f"trim_obstructions: no cut listed in {cuts_path}")

    # Pin shapes by layer, indexed by 2 um columns
    pins = {}
    size = None
    for line, section, pin, layer in walk(lines):
        match = SIZE.match(line)
        if match:
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
        match = RECT.match(line)
        if match and section == "pin":
            rect = tuple(Decimal(value) for value in match.group(2, 3, 4, 5))
            index = pins.setdefault(layer, {})
            for column in bins(rect):
                index.setdefault(column, []).append((rect, pin))
    if not pins:
        sys.exit(f"trim_obstructions: no pin shape found in {path}")
    if size is None:
        sys.exit(f"trim_obstructions: no SIZE line in {path}")

    # Obstructions taken into pins, by pin name
    joined = {}
    kept = []
    dropped = 0
    cut = 0
    added = 0
    for line, section, _, layer in walk(lines):
        match = RECT.match(line)
        if section != "obs" or not match or layer not in pins:
            kept.append(line)
            continue
        rect = tuple(Decimal(value) for value in match.group(2, 3, 4, 5))
        found = {entry for column in bins(rect) for entry in pins[layer].get(column, [])}
        found = sorted(entry for entry in found if touches(rect, entry[0]))
        holes = [hole for hole, _ in found]
        if not holes:
            kept.append(line)
            continue
        # Within the band, the pin's own metal joins the pin; beyond it, the
        # rest stays, less the pins' area.
        inner = clip(rect, *size)
        if inner is None:
            joined.setdefault(found[0][1], []).append((layer, rect))
            dropped += 1
            continue
        pieces = [inner]
        for hole in holes:
            pieces = [piece for part in pieces
                      for piece in (subtract(part, hole) if overlaps(part, hole) else [part])]
        cut += 1
        added += len(pieces)
        for piece in pieces:
            kept.append("%sRECT  %s %s %s %s ;" % (match.group(1), *piece))

    # The joined shapes go at the end of each pin's last port.
    written = []
    last_end = {}
    for number, (line, section, pin, _) in enumerate(walk(kept)):
        if section == "pin" and line.strip() == "END":
            last_end[pin] = number
    missing = set(joined) - set(last_end)
    if missing:
        sys.exit(f"trim_obstructions: no port found for {sorted(missing)[:5]}")
    inserts = {last_end[name]: shapes for name, shapes in joined.items()}
    obs_end = None
    for number, line in enumerate(kept):
        if line.strip() == "OBS":
            obs_end = next(index for index in range(number, len(kept))
                           if kept[index].strip() == "END")
    if obs_end is None:
        sys.exit(f"trim_obstructions: no OBS section in {path}")
    for number, line in enumerate(kept):
        for layer, rect in inserts.get(number, []):
            written.append(f"      LAYER {layer} ;")
            written.append("        RECT  %s %s %s %s ;" % rect)
        if number == obs_end:
            for layer in sorted(cuts):
                written.append(f"      LAYER {layer} ;")
                written.extend("        RECT  %s %s %s %s ;" % rect for rect in cuts[layer])
        written.append(line)

    with open(path, "w") as handle:
        handle.write("\n".join(written))
    print(f"Obstructions on pins in the edge band joined to their pins: {dropped}")
    print(f"Inner obstructions cut around pins: {cut}, leaving {added} pieces")
    for layer in sorted(cuts):
        print(f"Cuts in the edge band kept as obstructions on {layer}: {len(cuts[layer])}")


if __name__ == "__main__":
    main()
