#!/usr/bin/env python3
# ============================================================================
# slow_tap.py
# Copy of a SPEF with one clock tap's wire slowed
# ============================================================================

import re
import sys


def main():
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        text = handle.read()

    # The name map gives the net's index in the SPEF.
    index = None
    for match in re.finditer(r"^\*(\d+) (\S+)$", text, re.M):
        if match.group(2).replace("\\", "") == net:
            index = match.group(1)
            break
    if index is None:
        sys.exit(f"net {net} not in {source}")

    start = text.find(f"*D_NET *{index} ")
    end = text.find("*END", start)
    if start < 0 or end < 0:
        sys.exit(f"no parasitics for net {net}")
    block = text[start:end]
    resistances = block.find("*RES")
    if resistances < 0:
        sys.exit(f"no resistances for net {net}")

    def scale(match):
        return f"{match.group(1)}{float(match.group(2)) * factor:.6g}"

    head, tail = block[:resistances], block[resistances:]
    tail = re.sub(r"^(\d+ \S+ \S+ )([-0-9.eE+]+)", scale, tail, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text[:start] + head + tail + text[end:])


if __name__ == "__main__":
    main()
