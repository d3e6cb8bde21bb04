# Layout picture of a level from its DEF (klayout -zz -r)
import glob
import os

import pya

def_path = os.environ["DEF"]
png_path = os.environ["PNG"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefs += sorted(glob.glob(sram_dir + "/RM_IHPSG13_*.lef"))
lefs += [path for path in os.environ.get("EXTRA_LEF", "").split() if path]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
# HIDE names layers to leave out, with commas between them (the supply
# straps on TopMetal1 and TopMetal2 cover a top's logic otherwise).
hidden = [name for name in os.environ.get("HIDE", "").split(",") if name]
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    if any(node.source_name.startswith(name) or node.name.startswith(name) for name in hidden):
        node.visible = False
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(png_path, int(os.environ.get("SIZE", "600")), int(os.environ.get("SIZE", "600")))
