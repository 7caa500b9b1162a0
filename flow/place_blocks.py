# ============================================================================
# place_blocks.py
# Mirrored partitions moved onto their outlines in the GDS
# ============================================================================
# klayout -zz -r flow/place_blocks.py -rd gds=GDS -rd lefs="LEF ..."
#
# The DEF reader places a LEF macro that names a FOREIGN cell as an empty
# cell, so a rotated or mirrored instance keeps the DEF location as its
# origin and lands one outline away from its place. Each instance of a
# partition is moved so that its outline, from the LEF's SIZE, starts at
# that location, as DEF means.

import re
import sys

import pya

sizes = {}
for path in lefs.split():
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

layout = pya.Layout()
layout.read(gds)
moved = 0
for cell in layout.each_cell():
    for instance in list(cell.each_inst()):
        name = instance.cell.name
        if name not in sizes:
            continue
        width, height = sizes[name]
        transform = instance.dcplx_trans
        turn = pya.DCplxTrans(1.0, transform.angle, transform.is_mirror(), 0.0, 0.0)
        corner = turn * pya.DBox(0.0, 0.0, width, height)
        if corner.left == 0.0 and corner.bottom == 0.0:
            continue
        shift = pya.DCplxTrans(1.0, 0.0, False, -corner.left, -corner.bottom)
        instance.dcplx_trans = shift * transform
        moved += 1
        print(f"{name} in {cell.name} moved by {-corner.left:.3f} {-corner.bottom:.3f} um")

layout.write(gds)
print(f"moved {moved} instances")
sys.exit(0)
