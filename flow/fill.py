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


def place(allowed, width, height, space):
    # Boxes go wherever they fit, aligned polygon by polygon. Boxes of
    # neighbouring parts are aligned apart and can overlap or come closer than
    # the space: overlapping ones are dropped, and one box of each close pair.
    scratch = db.Layout()
    scratch.dbu = dbu
    box = scratch.create_cell("box")
    layer = scratch.layer(1, 0)
    box.shapes(layer).insert(db.Box(0, 0, um(width), um(height)))
    holder = scratch.create_cell("fill")
    holder.fill_region(allowed, box.cell_index(), db.Box(0, 0, um(width), um(height)),
                       db.Vector(um(width + space), 0), db.Vector(0, um(height + space)),
                       None, None, db.Vector(), None, db.Box())
    placed = db.Region()
    placed.insert(holder.begin_shapes_rec(layer))
    area = um(width) * um(height)
    placed = placed.merged().with_area(area, area + 1, False)
    placed = placed.not_interacting(placed.space_check(um(space)).first_edges())
    return placed.snapped(um(0.005), um(0.005))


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
poly = place(front, 4.1, 4.1, 0.9)                                      # GFil.c 0.8
poly += place(front - poly.sized(um(0.9)), 1.7, 1.7, 0.9)
activ = poly.sized(-um(0.25))
top.shapes(layout.layer(5, 22)).insert(poly)
top.shapes(layout.layer(1, 22)).insert(activ)
report("GatPoly", poly)
report("Activ", activ)

# METAL1 TO METAL5
# Metal5 also fills over the macros, whose layout ends at Metal4. Coarse
# squares cover 77% of an open area, and 1.2 um and 1.0 um squares take the
# gaps between routes. Where a layer would pass 48% of the die (between the
# 35% of M1.j and Mn.j and the 60% of M1.k and Mn.k), the coarse squares
# shrink, but not below 2.3 um, so that an open area stays a third covered
# against MFil.h (25% in any 800 um window).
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
    coarse = place(allowed, 3.6, 3.6, 0.5)                             # MFil.a2 5 um
    fine = place(allowed - coarse.sized(um(0.45)), 1.2, 1.2, 0.45)      # MFil.b 0.42
    fine += place(allowed - (coarse + fine).sized(um(0.45)), 1.0, 1.0, 0.45)   # MFil.a1 1 um

    present = drawn_area(number)
    room = max(0.0, 0.48 * die_area - present - fine.area())
    side = max(2.3, 3.6 * min(1.0, room / max(coarse.area(), 1)) ** 0.5)
    shrink = round((3.6 - side) / 2 / 0.005) * um(0.005)               # on the 5 nm grid
    fill = coarse.sized(-shrink) + fine
    top.shapes(layout.layer(number, 22)).insert(fill)
    print(f"{name:10s} drawn {100 * present / die_area:4.1f}% of the die, coarse squares {3.6 - 2 * shrink * dbu:.2f} um")
    report(name, fill)

# TOPMETAL1 AND TOPMETAL2
# 3.1 um rather than the 3.0 um of TM1Fil.b and TM1Fil.c, as in the kit's own
# fill, because the exact minimum gives spurious markers.
for name, number in [("TopMetal1", 126), ("TopMetal2", 134)]:
    wires = drawn([(number, 0), (number, 2), (number, 22)], opaque)
    allowed = inside - pads.sized(um(3.1)) - wires.sized(um(3.1))
    fill = place(allowed, 5.0, 10.0, 3.1)
    top.shapes(layout.layer(number, 22)).insert(fill)
    report(name, fill)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_out, options)
print(f"wrote {gds_out} in {time.time() - started:.1f} s")
