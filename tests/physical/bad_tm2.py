import os
import sys

import klayout.db as kdb

from tm2_layout import INDUCTOR, TOPMETAL2, load, region, top_cell

flow = os.environ.get("FLOW_DIR", "build/flow")
source = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_GDS", os.path.join(flow, "final.gds"))
output = sys.argv[2] if len(sys.argv) > 2 else os.environ.get("BAD_GDS", os.path.join(flow, "physical/bad_tm2.gds"))
layout = load(source)
cell = top_cell(layout)
dbu = layout.dbu

# LONGEST WIDE LINE
lines = region(layout, cell, *TOPMETAL2)
half = round(2.5 / dbu)
wide = lines.sized(-half).sized(half)
if wide.is_empty():
    print(f"bad_tm2: {source} has no TopMetal2 line wider than 5 um")
    sys.exit(1)
longest = max((polygon.bbox() for polygon in wide.each()), key=lambda box: max(box.width(), box.height()))

# A 2 um line 3 um beside it for 60 um, on its top or right side
if longest.width() >= longest.height():
    x = longest.center().x
    y = longest.top + round(3.0 / dbu)
    bar = kdb.Box(x - round(30.0 / dbu), y, x + round(30.0 / dbu), y + round(2.0 / dbu))
else:
    x = longest.right + round(3.0 / dbu)
    y = longest.center().y
    bar = kdb.Box(x, y - round(30.0 / dbu), x + round(2.0 / dbu), y + round(30.0 / dbu))

# Only the two layers that the check reads are written.
result = kdb.Layout()
result.dbu = dbu
top = result.create_cell(cell.name)
top.shapes(result.layer(*TOPMETAL2)).insert(lines)
top.shapes(result.layer(*TOPMETAL2)).insert(bar)
top.shapes(result.layer(*INDUCTOR)).insert(region(layout, cell, *INDUCTOR))
os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
result.write(output)
centre = longest.center()
print(f"bad_tm2: a 2 x 60 um line 3 um beside the wide line at {centre.x * dbu:.1f} {centre.y * dbu:.1f}, written to {output}")
