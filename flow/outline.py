"""Die outline from the utilization rule, for the floorplan derivation in doc/plan.rst.

Usage: outline.py SUMMARY DIE
SUMMARY is flow/report.tcl's summary of a routed database (REPORT_STAGE=final)
and DIE the die edge in um of the layout that it was measured on.
"""
import re
import sys

RULE = 0.52            # standard cells over the free core area
EDGE = 360.0           # seal ring, bond pad, pad cell and core ring margin, um

if len(sys.argv) != 3:
    sys.exit(__doc__)
summary = open(sys.argv[1]).read()
DIE_NOW = float(sys.argv[2])
cell_area = float(re.search(r"standard cells \d+, area (\d+) um2", summary).group(1))
rows_now = float(re.search(r"of (\d+) um2 of rows", summary).group(1))


def core_side(die):
    return die - 2 * EDGE


def corner(die):
    return (die / 3.0 - EDGE) ** 2


# Macros, halos and the rows that the halos cut stay the same area on any
# outline, so they are measured on the layout of the summary.
blocked = core_side(DIE_NOW) ** 2 - corner(DIE_NOW) - rows_now


def rows(die):
    return core_side(die) ** 2 - corner(die) - blocked


need = cell_area / RULE
low, high = 1500.0, 5000.0
for _ in range(60):
    middle = (low + high) / 2
    if rows(middle) < need:
        low = middle
    else:
        high = middle
die = high
print(f"standard-cell area          {cell_area:12.0f} um2")
print(f"free core area needed       {need:12.0f} um2  (cell area / {RULE})")
print(f"macros, halos, cut rows     {blocked:12.0f} um2")
print(f"free core area at {DIE_NOW:.1f} um {rows_now:12.0f} um2  ({100 * cell_area / rows_now:.1f}% used)")
print(f"die edge from the rule      {die:12.1f} um")
print(f"die area from the rule      {die * die:12.0f} um2")
