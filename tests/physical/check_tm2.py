import os
import sys

import klayout.db as kdb

from tm2_layout import INDUCTOR, TOPMETAL2, load, region, top_cell

# TM2.bR in the kit's DRC deck: TopMetal2 lines (inductors aside) keep 5 um
# apart where one of them is wider than 5 um and they run side by side for
# more than 50 um. Fill (134/22) is not in the rule.
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0

flow = os.environ.get("FLOW_DIR", "build/flow")
path = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("CHECK_GDS", os.path.join(flow, "final.gds"))
if not os.path.exists(path):
    print(f"FAIL tm2_spacing: {path} does not exist")
    sys.exit(1)
layout = load(path)
cell = top_cell(layout)
dbu = layout.dbu

# WIDE AND NARROW PARTS
# Opening by half the width keeps exactly the parts wider than 5 um.
lines = region(layout, cell, *TOPMETAL2) - region(layout, cell, *INDUCTOR)
half = round(WIDTH / 2 / dbu)
wide = lines.sized(-half).sized(half)
narrow = lines - wide

# SIDE BY SIDE
# Wide parts are checked among themselves and against the narrow parts,
# rather than all lines against the wide parts as the deck does, because a
# narrow line that touches a wide neighbour merges with it and then slips
# through that separation check. A narrow part touches the wide part that
# it grew from, so zero distances are left out.
space = round(SPACE / dbu)
run = round(RUN / dbu) + 1
pairs = wide.space_check(space, False, kdb.Metrics.Euclidian, None, run, None)
pairs += narrow.separation_check(wide, space, False, kdb.Metrics.Euclidian, None, run, None,
                                 zero_distance_mode=kdb.ZeroDistanceMode.NeverIncludeZeroDistance)


def run_length(pair):
    """Length of the second edge projected onto the first, in um."""
    start, end = pair.first.p1, pair.first.p2
    dx, dy = end.x - start.x, end.y - start.y
    length = (dx * dx + dy * dy) ** 0.5
    ends = [((point.x - start.x) * dx + (point.y - start.y) * dy) / length
            for point in (pair.second.p1, pair.second.p2)]
    return max(0.0, min(length, max(ends)) - max(0.0, min(ends))) * dbu


places = []
for pair in pairs.each():
    centre = pair.bbox().center()
    places.append((pair.distance() * dbu, centre.x * dbu, centre.y * dbu, run_length(pair)))
places.sort()

ok = not places
print(f"{'PASS' if ok else 'FAIL'} tm2_spacing: {len(places)} places under {SPACE:g} um beside a line wider than "
      f"{WIDTH:g} um over more than {RUN:g} um ({lines.count()} TopMetal2 shapes, {wide.count()} wide) in {path}")
for distance, x, y, run in places[:10]:
    print(f"  {distance:.2f} um apart at {x:.1f} {y:.1f}, side by side for {run:.1f} um")
sys.exit(0 if ok else 1)
