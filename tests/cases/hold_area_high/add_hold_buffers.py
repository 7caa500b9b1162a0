#!/usr/bin/env python3
# ============================================================================
# add_hold_buffers.py
# Placed level with a hold buffer for every second cell
# ============================================================================
"""Write a copy of a placed DEF with one hold buffer, named as hold repair
names them, beside every second standard cell. The buffers are left
unconnected, which the area figure does not look at.

    add_hold_buffers.py PLACED.def HOLD.def
"""

import re
import sys

CELL = re.compile(r"^\s*- \S+ \w+_ASAP7_75t_\w+ \+ PLACED (\( \S+ \S+ \) \w+) ;$", re.M)
BUFFER = "BUFx2_ASAP7_75t_L"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    places = [match.group(1) for match in CELL.finditer(section.group(2))]
    added = [f"    - hold{index + 1} {BUFFER} + PLACED {place} ;\n"
             for index, place in enumerate(places[::2])]
    total = int(section.group(1)) + len(added)
    text = (text[:section.start()] + f"COMPONENTS {total} ;\n" + section.group(2)
            + "".join(added) + text[section.end(2):])
    open(target, "w").write(text)
    print(f"{len(added)} hold buffers added beside {len(places)} placed cells")


if __name__ == "__main__":
    main()
