# ============================================================================
# handoff_pins.py
# Abstract pins checked against the merged GDS
# ============================================================================
# klayout -zz -r scripts/handoff_pins.py -rd tech=LYT -rd gds=GDS
#   -rd lefs="LEF ..." -rd report=FILE
#
# A pin shape that lies on drawn metal but not on the GDS's pin shapes is
# counted apart and passes, because the partition views join the metal at
# each pin to the pin.

import pya

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE_TOLERANCE = 0.1
SHOWN = 20

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.produce_pin_props = True
options.lefdef_config.pin_property_name = 1

merged = pya.Layout()
merged.read(gds)

lines = []
mismatches = 0


def region_of(cell, layout, layer, datatype, within=None):
    """Shapes of the cell on a layer, or, given an area, the shapes of the
    cell and its children (vias included) that touch it."""
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    if within is None:
        return pya.Region(cell.shapes(index))
    return pya.Region(cell.begin_shapes_rec_touching(index, within))


for path in lefs.split():
    # ------------------------------------------------------------------------
    # View and its cell in the GDS
    # ------------------------------------------------------------------------
    view = pya.Layout()
    view.read(path, options)
    macros = [cell for cell in view.top_cells() if not cell.name.startswith("VIA")]
    if len(macros) != 1:
        raise RuntimeError(f"{path}: expected one macro, found {len(macros)}")
    macro = macros[0]
    name = macro.name
    cell = merged.cell(name)
    if cell is None:
        lines.append(f"MISMATCH {name}: no cell {name} in {gds}")
        mismatches += 1
        continue

    # ------------------------------------------------------------------------
    # Pin shapes by layer
    # ------------------------------------------------------------------------
    pins = set()
    shapes = on_pin = on_metal = 0
    off = []
    for index in view.layer_indexes():
        info = view.get_info(index)
        if info.datatype != PIN_DATATYPE or macro.shapes(index).is_empty():
            continue
        pin_region = region_of(cell, merged, info.layer, PIN_DATATYPE)
        lef_region = pya.Region(macro.shapes(index))
        uncovered = lef_region - pin_region
        bare = pya.Region()
        for polygon in uncovered.each():
            metal = region_of(cell, merged, info.layer, 0, polygon.bbox())
            bare += pya.Region(polygon) - metal
        for shape in macro.shapes(index).each():
            pin = shape.property(1)
            pins.add(pin)
            shapes += 1
            box = pya.Region(shape.box)
            if uncovered.is_empty() or (box & uncovered).is_empty():
                on_pin += 1
            elif (box & bare).is_empty():
                on_metal += 1
            else:
                off.append((pin, info.name or str(info.layer), shape.box.to_dtype(view.dbu)))

    # ------------------------------------------------------------------------
    # Labels
    # ------------------------------------------------------------------------
    # Every pin needs a label of its name in the GDS on one of its shapes.
    labelled = set()
    for index in view.layer_indexes():
        info = view.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        label_index = merged.find_layer(info.layer, LABEL_DATATYPE)
        if label_index is None:
            continue
        texts = {}
        for shape in cell.shapes(label_index).each():
            if shape.is_text():
                texts.setdefault(shape.text_string, []).append(shape.text_pos)
        for shape in macro.shapes(index).each():
            pin = shape.property(1)
            box = shape.box
            if any(box.contains(point) for point in texts.get(pin, [])):
                labelled.add(pin)
    unlabelled = sorted(pins - labelled)

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------
    outline = macro.dbbox()
    die_index = view.find_layer(235, 0)
    if die_index is not None and not macro.shapes(die_index).is_empty():
        outline = pya.Region(macro.shapes(die_index)).bbox().to_dtype(view.dbu)
    layout_box = cell.dbbox()
    gaps = [outline.left - layout_box.left, outline.bottom - layout_box.bottom,
            layout_box.right - outline.right, layout_box.top - outline.top]
    outline_ok = all(-1e-6 <= gap <= OUTLINE_TOLERANCE for gap in gaps)

    lines.append(
        f"{name}: {len(pins)} pins, {shapes} pin shapes, {on_pin} on GDS pin shapes, "
        f"{on_metal} on drawn metal only, {len(off)} off the layout; "
        f"{len(pins) - len(unlabelled)} of {len(pins)} pins labelled; "
        f"outline {outline.width():.3f} x {outline.height():.3f} um, "
        f"layout {layout_box.width():.3f} x {layout_box.height():.3f} um")
    for pin, layer, box in off[:SHOWN]:
        lines.append(f"MISMATCH {name} pin {pin} on {layer} at {box}: off the layout")
    for pin in unlabelled[:SHOWN]:
        lines.append(f"MISMATCH {name} pin {pin}: no label of its name on its shapes")
    if not outline_ok:
        lines.append(f"MISMATCH {name}: outline {outline} against layout {layout_box}")
    mismatches += len(off) + len(unlabelled) + (0 if outline_ok else 1)

lines.append(f"PINS {'PASS' if mismatches == 0 else 'MISMATCH'} {mismatches}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
