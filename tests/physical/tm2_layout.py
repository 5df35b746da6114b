import os

import klayout.db as kdb

# Layer numbers of the kit's layer map
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def lef_files():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
    sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    files = [os.path.join(platform, "lef", name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    files += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))
    return files


def load(path):
    """TopMetal2 and inductor shapes of a GDS, or of a DEF through the LEFs and the kit's map."""
    options = kdb.LoadLayoutOptions()
    if path.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = lef_files()
        config.map_file = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
        config.read_lef_with_def = False
        options.lefdef_config = config
    else:
        # Only the two layers are read, so a filled chip stays small in memory.
        layers = kdb.LayerMap()
        for target, (number, datatype) in enumerate((TOPMETAL2, INDUCTOR)):
            layers.map(kdb.LayerInfo(number, datatype), target)
        options.set_layer_map(layers, False)
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def top_cell(layout, name="ppmrx_chip"):
    cell = layout.cell(name)
    if cell is not None:
        return cell
    tops = list(layout.each_top_cell())
    return max((layout.cell(index) for index in tops), key=lambda cell: cell.bbox().area())


def region(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index)).merged()
