import collections
import os
import re
import sys
import time

import klayout.db as db

started = time.time()
platform = os.path.abspath(os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")))
kit = os.path.abspath(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref"))
text = open(def_in).read()
top_name = re.search(r"^DESIGN (\S+) ;", text, re.M)[1]
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
rams = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))

# LIBRARIES
# Every path is given in full, because the LEF paths of a .lyt count from the
# DEF's folder and a missing technology LEF only costs the vias a warning.
tech_lef = os.path.join(platform, "lef/sg13g2_tech.lef")
lefs = [tech_lef] + [os.path.join(platform, "lef", name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(kit, "sg13g2_sram/lef", ram + ".lef") for ram in rams]
layouts = [os.path.join(kit, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
           os.path.join(kit, "sg13g2_io/gds/sg13g2_io.gds"),
           os.path.join(platform, "gds/bondpad_70x70.gds")]
layouts += [os.path.join(kit, "sg13g2_sram/gds", ram + ".gds") for ram in rams]

# READ
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
config.macro_layout_files = layouts
# Cells come from their GDS alone. A master without one stays empty, and is
# caught below, rather than being drawn from its LEF abstract.
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = db.Layout()
layout.read(def_in, options)
print(f"read {def_in} in {time.time() - started:.1f} s")

# CHECKS
failures = []
if [cell.name for cell in layout.top_cells()] != [top_name]:
    failures.append(f"top cells {[cell.name for cell in layout.top_cells()]}, expected {top_name} alone")
top = layout.cell(top_name)
for master in sorted(masters):
    if not layout.has_cell(master) or layout.cell(master).bbox().empty():
        failures.append(f"{master} has no layout")

# Each via of the routing, counted by name with its DO/BY arrays, must be an
# instance of a via cell. The names come from the DEF alone, so that a via
# that the reader could not build is counted as missing.
wanted = collections.Counter()
for section in ("SPECIALNETS", "NETS"):
    if f"\n{section} " not in text:
        continue
    routes = text[text.index(f"\n{section} "):text.index(f"\nEND {section}")]
    for match in re.finditer(r"\) ([A-Za-z_]\S*)(?: DO (\d+) BY (\d+))?", routes):
        if match[1] not in ("NEW", "MASK", "RECT", "VIRTUAL"):
            wanted[match[1]] += int(match[2] or 1) * int(match[3] or 1)
cuts = {6, 19, 29, 49, 66, 125, 133}
found = collections.Counter()
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        found[instance.cell.name[4:]] += instance.size()
for name in found:
    cell = layout.cell("VIA_" + name)
    drawn = {info.layer for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if not cell.bbox(index).empty()}
    if len(drawn) < 3 or not drawn & cuts:
        failures.append(f"via {name} is drawn on layers {sorted(drawn)} only")
for name in sorted(set(wanted) | set(found)):
    if wanted[name] != found[name]:
        failures.append(f"via {name}: {wanted[name]} in the DEF, {found[name]} in the layout")
print(f"vias: {sum(wanted.values())} in the DEF, {sum(found.values())} in the layout, {len(wanted)} kinds")

if failures:
    for failure in failures[:20]:
        print("ERROR:", failure)
    print(f"stream: {len(failures)} errors, nothing written")
    sys.exit(1)

# WRITE
save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_out, save)
print(f"wrote {gds_out}: {len(masters)} masters, {layout.cells()} cells, in {time.time() - started:.1f} s")
