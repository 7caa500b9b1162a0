# ============================================================================
# stream_gds.py
# GDS of a routed level with its cells merged
# ============================================================================
# klayout -zz -r flow/stream_gds.py -rd design=TOP -rd def_file=DEF -rd out=GDS
#   -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..." -rd allow_empty=REGEXP

import os
import re
import sys

import pya

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
# Every LEF is named by full path, because the reader counts a relative one
# from the folder of the DEF. A LEF that it misses costs the vias, or a
# partition its SIZE, and the reader then places a rotated or mirrored
# partition one outline away, with a warning only.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in lef_paths if not os.path.isfile(path)]
if missing:
    print(f"ERROR LEF files not found: {' '.join(missing)}")
    sys.exit(1)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# The cells made from LEF are emptied and filled from the GDS files. The
# vias that the DEF reader draws stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds.split():
    layout.read(path)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1

merged.write(out)
print(f"wrote {out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
