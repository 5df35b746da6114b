# Routed die as a PNG: klayout -zz -rd layout=DEF [-rd cells=CELLS] -rd image=PNG -r flow/routed_image.py
# CELLS, if given, holds one line per cell to mark (instance master x_um y_um).
import math
import os
import sys
import pya

platform = os.environ.get("PLATFORM_DIR", os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2") + "/lef/"
macros = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
size = 1400

# LAYOUT
# Pads and macros are drawn from their LEF views, so the pad ring shows.
# Standard cells are emptied afterwards, which leaves the routing in view as
# in flow/image.py.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [macros + name for name in sorted(os.listdir(macros)) if name.startswith("RM_IHPSG13_")]
config.read_lef_with_def = False
config.macro_resolution_mode = 1       # LEF geometry, since no GDS is read
config.instance_property_name = 1      # instance names, for the marked cells

view = pya.LayoutView()
view.load_layout(layout, options, True)
cellview = view.cellview(0)
chip = cellview.layout()
top = cellview.cell
dbu = chip.dbu
die = top.bbox()


def pad_cell(name):
    return name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_"))


# MARKED CELLS
# Places are taken from the layout, not from the list
places = {}
core = pya.Box()
for inst in top.each_inst():
    master = inst.cell.name
    if not master.startswith("sg13g2_") or pad_cell(master):
        continue
    core += inst.bbox()
    name = inst.property(1)
    if name is not None:
        places[name] = inst.bbox().center()

marked = []
if "cells" in globals() and cells:
    with open(cells) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in places:
                print("routed_image.py: %s is not in %s" % (fields[0], layout), file=sys.stderr)
                sys.exit(1)
            marked.append((fields[0], places[fields[0]]))

# Pin labels of the pads and the DEF would cover the pad ring
for cell in chip.each_cell():
    if cell.name.startswith("sg13g2_") and not pad_cell(cell.name):
        cell.clear_shapes()
    for index in chip.layer_indexes():
        cell.shapes(index).clear(pya.Shapes.STexts)

# MARKERS
# Cells within 100 um of each other share one ring and one number. The
# list goes into the empty southeast corner.
clusters = []
for name, point in marked:
    cluster = next((entry for entry in clusters if entry["centre"].distance(point) * dbu < 100.0), None)
    if cluster is None:
        cluster = {"cells": []}
        clusters.append(cluster)
    cluster["cells"].append((name, point))
    points = [place for _, place in cluster["cells"]]
    cluster["centre"] = pya.Point(sum(place.x for place in points) // len(points), sum(place.y for place in points) // len(points))

ring_layer = chip.layer(pya.LayerInfo(10000, 0, "mark_ring"))
text_layer = chip.layer(pya.LayerInfo(10001, 0, "mark_text"))
back_layer = chip.layer(pya.LayerInfo(10002, 0, "mark_back"))


def um(value):
    return int(round(value / dbu))


# Stroke font 2, whose character advance is close to its size at the sizes used here
def text(string, x, y, height):
    label = pya.Text(string, pya.Trans(pya.Point(x, y)))
    label.size = um(height)
    label.font = 2
    top.shapes(text_layer).insert(label)
    return pya.Box(x, y, x + um(height * len(string)), y + um(height))


for number, cluster in enumerate(clusters, 1):
    centre = cluster["centre"]
    radius = max(centre.distance(point) for _, point in cluster["cells"]) + um(35.0)
    outer = pya.Polygon.ellipse(pya.Box(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius), 64)
    inner_radius = radius - um(8.0)
    inner = pya.Polygon.ellipse(pya.Box(centre.x - inner_radius, centre.y - inner_radius, centre.x + inner_radius, centre.y + inner_radius), 64)
    top.shapes(ring_layer).insert(pya.Region(outer) - pya.Region(inner))
    for _, point in cluster["cells"]:
        top.shapes(ring_layer).insert(pya.Box(point.x - um(4.0), point.y - um(4.0), point.x + um(4.0), point.y + um(4.0)))
    # The number goes on the side towards the die centre, off the pad ring
    offset = int(radius / math.sqrt(2.0)) + um(8.0)
    label_x = centre.x + offset if centre.x < die.center().x else centre.x - offset - um(40.0 * len(str(number)))
    label_y = centre.y + offset if centre.y < die.center().y else centre.y - offset - um(40.0)
    box = text(str(number), label_x, label_y, 40.0)
    top.shapes(back_layer).insert(box.enlarged(um(8.0), um(8.0)))

corner = pya.Box(die.left + die.width() * 2 // 3, core.bottom, core.right, die.top - die.height() * 2 // 3)
lines = ["marked cells"]
for number, cluster in enumerate(clusters, 1):
    lines += ["%d  %s" % (number, name) for name, _ in cluster["cells"]]
margin = 25.0
height = min(30.0, (corner.width() * dbu - 2 * margin) / (max(len(line) for line in lines)),
             (corner.height() * dbu - 2 * margin) / (1.5 * len(lines)))
if marked:
    legend = pya.Box()
    y = corner.top - um(margin)
    for line in lines:
        y -= um(1.5 * height)
        legend += text(line, corner.left + um(margin), y, height)
    top.shapes(back_layer).insert(legend.enlarged(um(12.0), um(12.0)))

# DRAWING
# Layers later in the list are drawn over the earlier ones
for number, fill, frame in [(10002, 0x000000, 0xffff00), (10000, 0xffff00, 0xffff00), (10001, 0xffffff, 0xffffff)]:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("text-visible", "true")
view.set_config("ghost-cells-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_box(pya.DBox(die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu))
view.save_image(image, size, size)
print("routed_image.py: %d marked cells in %d places, written to %s" % (len(marked), len(clusters), image))
