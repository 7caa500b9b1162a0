#!/usr/bin/env python3
# ============================================================================
# move_pin.py
# Copy of an abstract with one pin moved
# ============================================================================

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def main():
    source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    inside = False
    moved = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            match = RECT.match(line)
            if inside and match:
                x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
                line = "%sRECT  %.3f %.3f %.3f %.3f ;\n" % (match.group(1), x1 + shift, y1, x2 + shift, y2)
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit(f"pin {pin} has no shape in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"moved {moved} shapes of {pin} by {shift} um")


if __name__ == "__main__":
    main()
