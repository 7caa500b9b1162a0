#!/usr/bin/env python3
# ============================================================================
# add_cells.py
# Partition floorplan with a sixth more cells
# ============================================================================
"""Write a copy of a floorplan DEF with every sixth standard cell repeated
under a new name, as if synthesis had given a sixth more cells than the
outline was sized for. The copies are unconnected and unplaced.

    add_cells.py FLOORPLAN.def CROWDED.def
"""

import re
import sys

CELL = re.compile(r"^\s*- (\S+) (\w+_ASAP7_75t_\w+) ;$", re.M)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    cells = [match.groups() for match in CELL.finditer(section.group(2))
             if not match.group(2).startswith(("TAPCELL", "FILLER", "DECAP"))]
    added = [f"    - extra_cell_{index} {master} ;\n"
             for index, (_, master) in enumerate(cells[::6])]
    total = int(section.group(1)) + len(added)
    text = (text[:section.start()] + f"COMPONENTS {total} ;\n" + section.group(2)
            + "".join(added) + text[section.end(2):])
    open(target, "w").write(text)
    print(f"{len(added)} cells added to {len(cells)}")


if __name__ == "__main__":
    main()
