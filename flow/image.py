# Placed die as a PNG: klayout -zz -rd layout=DEF -rd image=PNG -r flow/image.py
import os
import pya

platform = os.environ.get("PLATFORM_DIR", os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2") + "/lef/"
macros = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + name for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [macros + name for name in sorted(os.listdir(macros)) if name.startswith("RM_IHPSG13_")]
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1000)
