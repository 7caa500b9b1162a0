#!/usr/bin/env python3
# ============================================================================
# move_partition.py
# Top placement with one partition moved sideways
# ============================================================================
"""Write a copy of the top's placed DEF with one partition moved along x by
the given distance in um.

    move_partition.py PLACED.def MOVED.def u_bank0 -3.0
"""

import re
import sys


def main():
    source, target, name, distance = sys.argv[1:5]
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- %s \w+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))" % re.escape(name))
    match = pattern.search(text)
    if match is None:
        sys.exit(f"{source} has no placed partition {name}")
    x = int(match.group(2)) + round(float(distance) * units)
    text = text[:match.start()] + f"{match.group(1)}{x}{match.group(3)}" + text[match.end():]
    open(target, "w").write(text)
    print(f"{name} moved by {distance} um to x = {x / units} um")


if __name__ == "__main__":
    main()
