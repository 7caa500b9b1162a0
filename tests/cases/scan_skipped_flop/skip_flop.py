#!/usr/bin/env python3
# ============================================================================
# skip_flop.py
# Placed netlist with one scan flop left out
# ============================================================================
"""Write a copy of a placed netlist in which one scan flop's SI is joined to
the SI net of the flop before it, so that its chain is one flop short and
its inversion at scan_out turns over.

    skip_flop.py PLACED.v SKIPPED.v
"""

import re
import sys

FLOP = re.compile(r"^\s*SDF\w+ (\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    flops = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        flops.append((match, pins))
    by_output = {pins["QN"]: pins for _, pins in flops if "QN" in pins}

    # The first flop fed straight from another flop's QN
    for match, pins in flops:
        previous = by_output.get(pins.get("SI"))
        if previous is None:
            continue
        body = match.group(0)
        skipped = body.replace(f".SI({pins['SI']})", f".SI({previous['SI']})")
        start, end = match.span()
        open(target, "w").write(text[:start] + skipped + text[end:])
        print(f"{match.group(1)} now shifts from {previous['SI']}")
        return
    sys.exit(f"{source} has no flop that shifts straight from another")


if __name__ == "__main__":
    main()
