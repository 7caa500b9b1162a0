#!/usr/bin/env python3
# ============================================================================
# add_rows.py
# Partition floorplan with a sixth more rows
# ============================================================================
"""Write a copy of a floorplan DEF whose outline and rows reach a sixth
higher, as if the outline had been sized for a sixth more cells than
synthesis gave.

    add_rows.py FLOORPLAN.def ROOMY.def
"""

import re
import sys

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", re.M)
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$", re.M)


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    die = DIE.search(text)
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    rows = ROW.findall(text)
    pitch = sorted({int(row[3]) for row in rows})
    pitch = pitch[1] - pitch[0]
    top = max(int(row[3]) for row in rows)
    count = len({int(row[3]) for row in rows}) // 6
    site, orient_x, sites, step = rows[0][1], rows[0][2], max(int(row[5]) for row in rows), rows[0][6]
    added = []
    for index in range(1, count + 1):
        orientation = "FS" if (len({int(row[3]) for row in rows}) + index) % 2 else "N"
        added.append(f"ROW ROW_EXTRA_{index} {site} {orient_x} {top + index * pitch} "
                     f"{orientation} DO {sites} BY 1 STEP {step} 0 ;\n")
    height = y2 + (count + 1) * pitch
    text = text[:die.start()] + f"DIEAREA ( {x1} {y1} ) ( {x2} {height} ) ;" + text[die.end():]
    last = list(ROW.finditer(text))[-1]
    text = text[:last.end() + 1] + "".join(added) + text[last.end() + 1:]
    open(target, "w").write(text)
    print(f"{count} rows added to {len({int(row[3]) for row in rows})}")


if __name__ == "__main__":
    main()
