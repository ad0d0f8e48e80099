# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed or routed DEF
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png_file=FILE.png
import os

import pya

# kit views
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_lef = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef", sram_lef]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"

# view without first metal, contacts and vias
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source
    properties.visible = not (source.startswith("Metal1") or source.startswith("Cont") or source.startswith("Via"))
    layer.next()

view.zoom_fit()
view.save_image_with_options(png_file, 1000, 640, 0, 0, 0, pya.DBox(), False)
