import re
import sys
import time

import klayout.db as db

started = time.time()
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu
die_area = top.bbox().area()
store = db.DeepShapeStore()
store.threads = 4


def um(value):
    return round(value / dbu)


def drawn(layers, skipped=()):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(skipped))
        region.insert(shapes)
    return region.merged()


def grid(area, width, height, pitch_x, pitch_y):
    # Boxes on a fixed die grid, flattened from an array instance, which is
    # far quicker than inserting them one by one
    scratch = db.Layout()
    scratch.dbu = dbu
    cell = scratch.create_cell("box")
    layer = scratch.layer(1, 0)
    cell.shapes(layer).insert(db.Box(0, 0, um(width), um(height)))
    holder = scratch.create_cell("array")
    step_x, step_y = um(pitch_x), um(pitch_y)
    left = area.left // step_x * step_x
    bottom = area.bottom // step_y * step_y
    columns = (area.right - left) // step_x + 1
    rows = (area.top - bottom) // step_y + 1
    holder.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(left, bottom)),
                                   db.Vector(step_x, 0), db.Vector(0, step_y), columns, rows))
    boxes = db.Region()
    boxes.insert(holder.begin_shapes_rec(layer))
    return boxes


def place(allowed, width, height, pitch_x, pitch_y):
    # A box left whole by the AND lies inside the allowed area.
    pieces = grid(allowed.bbox(), width, height, pitch_x, pitch_y) & allowed
    return pieces.with_area(um(width) * um(height), None, False)


def drawn_area(number):
    # Merged through the hierarchy, as the density deck counts it
    region = db.Region(top.begin_shapes_rec(layout.layer(number, 0)), store)
    region += db.Region(top.begin_shapes_rec(layout.layer(number, 22)), store)
    return region.area()


def report(name, region):
    print(f"{name:10s} {region.count():8d} shapes {region.area() * dbu * dbu / 1e6:7.4f} mm2 {time.time() - started:6.1f} s")


# SEAL RING
# Fill goes only inside the ring, and 6 um clear of it (Seal.b asks 4.9 um
# of Activ).
edge_seal = layout.find_layer(39, 0)
ring = drawn([(39, 0)])
if ring.is_empty():
    print("ERROR: no seal ring (EdgeSeal 39/0) in the layout, so no fill")
    sys.exit(1)
inside = ring.holes().sized(-um(6.0))

# INSTANCES
# Macros and pads keep their own metal, so their insides are not searched.
macro_cells = re.compile(r"RM_IHPSG13_")
pad_cells = re.compile(r"sg13g2_(IOPad|Filler\d|Corner)|bondpad_")
cells, macros, pads = db.Region(), db.Region(), db.Region()
opaque = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or not cell.bbox(edge_seal).empty():
        continue
    cells.insert(instance.bbox())
    if macro_cells.match(cell.name):
        macros.insert(instance.bbox())
    elif pad_cells.match(cell.name):
        pads.insert(instance.bbox())
    else:
        continue
    opaque.add(instance.cell_index)
cells.merge()

# ACTIV AND GATPOLY
# Each Activ square lies under a GatPoly square that is 0.25 um larger on
# every side (GFil.j asks 0.18 um). The squares keep 1.5 um from the full
# extent of every cell, which covers AFil.c, AFil.d, AFil.i, GFil.d and
# GFil.e against the shapes inside.
front = inside - cells.sized(um(1.5))
poly = place(front, 4.1, 4.1, 5.0, 5.0)                                 # space 0.9 against GFil.c 0.8
poly += place(front - poly.sized(um(0.9)), 1.7, 1.7, 2.6, 2.6)
activ = poly.sized(-um(0.25))
top.shapes(layout.layer(5, 22)).insert(poly)
top.shapes(layout.layer(1, 22)).insert(activ)
report("GatPoly", poly)
report("Activ", activ)

# METAL1 TO METAL5
# Metal5 also fills over the macros, whose layout ends at Metal4. Where a
# layer would pass 48% of the die (between the 35% of M1.j and Mn.j and the
# 60% of M1.k and Mn.k), the coarse squares shrink, but not below 2.3 um, so
# that an open area stays a third covered against MFil.h (25% in any 800 um
# window).
metals = [
    ("Metal1", 8, pads + macros),
    ("Metal2", 10, pads + macros),
    ("Metal3", 30, pads + macros),
    ("Metal4", 50, pads + macros),
    ("Metal5", 67, pads),
]
for name, number, keepout in metals:
    wires = drawn([(number, 0), (number, 2), (number, 22)], opaque)
    allowed = inside - keepout.sized(um(1.0)) - wires.sized(um(0.45))   # MFil.c 0.42
    coarse = place(allowed, 3.0, 3.0, 4.0, 4.0)                        # MFil.b 0.42, MFil.a2 5 um
    fine = place(allowed - coarse.sized(um(0.45)), 1.2, 1.2, 1.7, 1.7)  # MFil.a1 1 um

    present = drawn_area(number)
    room = max(0.0, 0.48 * die_area - present - fine.area())
    side = max(2.3, 3.0 * min(1.0, room / max(coarse.area(), 1)) ** 0.5)
    shrink = round((3.0 - side) / 2 / 0.005) * um(0.005)               # on the 5 nm grid
    fill = coarse.sized(-shrink) + fine
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"{name:10s} drawn {100 * present / die_area:4.1f}% of the die, coarse squares {3.0 - 2 * shrink * dbu:.2f} um")
    report(name, fill)

# TOPMETAL1 AND TOPMETAL2
# 3.1 um rather than the 3.0 um of TM1Fil.b and TM1Fil.c, as in the kit's own
# fill, because the exact minimum gives spurious markers.
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    wires = drawn([(number, 0), (number, 2), (number, 22)], opaque)
    allowed = inside - pads.sized(um(3.1)) - wires.sized(um(3.1))
    fill = place(allowed, 5.0, 10.0, 8.1, 13.1)
    top.shapes(layout.layer(number, 22)).insert(fill)
    report(name, fill)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_out, options)
print(f"wrote {gds_out} in {time.time() - started:.1f} s")
