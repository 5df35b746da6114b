import sys

import klayout.db as db

# One Metal5 square beside the die's corner, a change on a layer that the
# ECO must leave as it was
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
corner = top.bbox()
square = db.Box(corner.left + 200000, corner.bottom + 200000, corner.left + 202000, corner.bottom + 202000)
top.shapes(layout.layer(67, 0)).insert(square)
layout.write(sys.argv[2])
