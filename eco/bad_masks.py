import sys

import klayout.db as db

# One Metal5 square just outside the die's corner, a change on a layer
# that the ECO must leave as it was. Inside the die it could land on Metal5
# that is already there (pads, straps, fill) and change nothing.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
corner = top.dbbox()
square = db.DBox(corner.left - 12.0, corner.bottom - 12.0, corner.left - 10.0, corner.bottom - 10.0)
top.shapes(layout.layer(67, 0)).insert(square)
layout.write(sys.argv[2])
