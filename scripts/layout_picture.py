"""Render a DEF of the chip to a PNG with KLayout.

Usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=1600 -rd height=420]
       klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd png=PNG [...]
A GDS is drawn with the kit's layer colours.
"""
import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = True

view = pya.LayoutView()
if "gds" in globals():
    view.load_layout(globals()["gds"], True)
    view.load_layer_props(os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
else:
    view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", "1600")), int(globals().get("height", "420")))
