import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]

# READ
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x32.lef"]
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.dbu = 0.001
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell and macro outlines, with the pins of the macros and of the block
shown = {(235, 0): 0x3060c0, (40, 251): 0xe02020, (50, 251): 0xe02020}
cell_view = view.cellview(0)
view.clear_layers()
for index in cell_view.layout().layer_indexes():
    info = cell_view.layout().get_info(index)
    colour = shown.get((info.layer, info.datatype))
    if colour is None:
        continue
    layer = lay.LayerPropertiesNode()
    layer.source = f"{info.layer}/{info.datatype}@1"
    layer.frame_color = colour
    layer.fill_color = colour
    layer.dither_pattern = 1
    view.insert_layer(view.end_layers(), layer)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png_file, 2400, 700)
