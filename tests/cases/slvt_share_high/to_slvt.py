#!/usr/bin/env python3
# ============================================================================
# to_slvt.py
# Placed level with a third of its cells turned SLVT
# ============================================================================
"""Write a copy of a placed DEF in which every third LVT or RVT cell takes
its SLVT twin, which has the same footprint. With the SLVT cells that the
level already has, that is more than a third of its cells.

    to_slvt.py PLACED.def SLVT.def
"""

import re
import sys

CELL = re.compile(r"^(\s*- \S+ \w+?_ASAP7_75t_)(L|R)( )", re.M)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    count = 0

    def turn(match):
        nonlocal count
        count += 1
        if count % 3:
            return match.group(0)
        return match.group(1) + "SL" + match.group(3)

    text = CELL.sub(turn, text)
    open(target, "w").write(text)
    print(f"{count // 3} of {count} LVT and RVT cells turned SLVT")


if __name__ == "__main__":
    main()
