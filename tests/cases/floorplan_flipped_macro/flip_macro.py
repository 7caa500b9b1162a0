#!/usr/bin/env python3
# ============================================================================
# flip_macro.py
# Placed bank with one register file turned round
# ============================================================================
"""Write a copy of a placed DEF in which the first mirrored register file
stands upright unmirrored, so that its pins face away from its partner.

    flip_macro.py PLACED.def FLIPPED.def
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    pattern = re.compile(r"(- \S+ fakeregfile_\w+ .*?\+ (?:FIXED|PLACED) \( \S+ \S+ \) )FN( ;)", re.S)
    flipped, count = pattern.subn(r"\1N\2", text, count=1)
    if count != 1:
        sys.exit(f"{source} has no mirrored register file to flip")
    open(target, "w").write(flipped)


if __name__ == "__main__":
    main()
