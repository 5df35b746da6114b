"""Print the RTL file list for synthesis, in the order of design.json."""
import glob
import json
import os
import sys

STAND_IN = "build/flow/stub/ppmrx_core.v"

if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.v"))

# Until the core lands, a port-compatible stand-in from the build folder takes its place.
if not os.path.exists("rtl/ppmrx_core.v"):
    files = [name for name in files if name != "rtl/ppmrx_core.v"]
    if not os.path.exists(STAND_IN):
        sys.exit("rtl/ppmrx_core.v is missing and there is no stand-in at " + STAND_IN)
    files.append(STAND_IN)

missing = [name for name in files if not os.path.exists(name)]
if missing:
    sys.exit("missing RTL: " + " ".join(missing))
print("\n".join(files))
