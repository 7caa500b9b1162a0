#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py
# Netlist copy without scan outputs for eqcheck
# ============================================================================
"""Copy a netlist with the scan outputs turned into plain wires.

The RTL ties scan_out low and the layout drives it from the chains, so both
sides of the equivalence check leave it out.
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    ports = sys.argv[3:] or ["scan_out"]
    text = open(source).read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    for port in ports:
        text = re.sub(r"\boutput\s+((\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"wire \1" + port + ";", text)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
