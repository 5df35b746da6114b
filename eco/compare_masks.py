import argparse
import sys
import time

import klayout.db as db

# MASK LAYERS
# Names of the kit's GDS layers that the ECO could touch. Every layer of
# the two files is compared, named or not. A metal-only ECO may change only
# the layers named by --may-change; every other one must be 1.0's, shape
# for shape.
LAYERS = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2",
    30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1",
    126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

parser = argparse.ArgumentParser(description="compare the mask layers of two GDS files")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--may-change", nargs="+", default=["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"])
args = parser.parse_args()

started = time.time()
layouts = []
for path in (args.base, args.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL masks: cannot read {path}: {error}")
        sys.exit(1)
    layouts.append(layout)
base, changed = layouts
if base.dbu != changed.dbu:
    print(f"FAIL masks: database units differ ({base.dbu} and {changed.dbu})")
    sys.exit(1)


def indexes(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


store = db.DeepShapeStore()
store.threads = 4
base_layers, changed_layers = indexes(base), indexes(changed)
moved, kept = [], []
for key in sorted(set(base_layers) | set(changed_layers)):
    name = LAYERS.get(key[0], str(key[0]))
    regions = []
    for layout, found in ((base, base_layers), (changed, changed_layers)):
        region = db.Region()
        if key in found:
            region = db.Region(layout.top_cell().begin_shapes_rec(found[key]), store)
        regions.append(region)
    difference = regions[0] ^ regions[1]
    label = f"{name} {key[0]}/{key[1]}"
    if difference.is_empty():
        kept.append(label)
    else:
        area = difference.area() * base.dbu * base.dbu
        moved.append((name, label, difference.count(), area))
        print(f"{label:20s} {difference.count():6d} shapes differ, {area:10.3f} um2")

print(f"unchanged: {', '.join(kept)}")
barred = [entry for entry in moved if entry[0] not in args.may_change]
summary = f"{len(moved)} layers changed, {len(kept)} unchanged, {time.time() - started:.0f} s"
if barred:
    print(f"FAIL masks: {', '.join(entry[1] for entry in barred)} changed, outside {' '.join(args.may_change)}; {summary}")
    sys.exit(1)
print(f"PASS masks: only {', '.join(sorted({entry[0] for entry in moved}))} changed; {summary}")
