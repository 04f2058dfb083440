# =============================================================================
# layout_image.py : layout picture of a DEF for the run records
# =============================================================================
# Usage: $PYTHON_EXE flow/layout_image.py DEF PNG

import os
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
lefdef.produce_routing = True
lefdef.produce_special_routing = True
options.lefdef_config = lefdef

view = klay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"), True)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, 1600, 1150)
print(f"wrote {png_file}")
