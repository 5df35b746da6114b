#!/usr/bin/env python3
"""Writes a broken copy of the hand-off timing views for check_views.py.

The fast corner gets what the two known faults of such views give it: the
typical corner's delays under the fast corner's name and header (a model
written with another corner loaded), and a SPEF written at nominal
capacitance (*C_UNIT 1 PF). Only the first lines of each SPEF are copied,
since the check reads its header alone.
"""
import os
import re
import sys

DESIGN = "ppmrx_chip"
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
    lib = open(os.path.join(source, "%s_%s.lib" % (DESIGN, name))).read()
    if name == "fast_1p32V_m40C":
        typ = open(os.path.join(source, "%s_typ_1p20V_25C.lib" % DESIGN)).read()
        header_end = typ.index("  cell (")
        lib = lib[:lib.index("  cell (")] + typ[header_end:]
    open(os.path.join(target, "%s_%s.lib" % (DESIGN, name)), "w").write(lib)
    with open(os.path.join(source, "%s_%s.spef" % (DESIGN, name))) as handle:
        head = [next(handle) for _ in range(40)]
    if name == "fast_1p32V_m40C":
        head = [re.sub(r"^\*C_UNIT\s+\S+\s+PF", "*C_UNIT 1 PF", line) for line in head]
    open(os.path.join(target, "%s_%s.spef" % (DESIGN, name)), "w").writelines(head)
print("wrote broken views to %s: fast model with typical delays, fast SPEF at C_UNIT 1 PF" % target)
