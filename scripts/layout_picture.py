# Renders a placed or routed level to a PNG from its DEF and the kit's LEFs:
#   $PYTHON_EXE scripts/layout_picture.py LEVEL.def OUT.png [extra.lef ...]
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{name}.lef")
         for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_32x46")]
lefs += sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
# Cells, macros and pins only: the supply straps would cover the picture.
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 700)
