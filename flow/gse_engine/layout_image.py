# klayout -zz -rd def_file=DEF -rd png_file=PNG -r layout_image.py
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
names = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
         "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in names]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# about four pixels to the micron, upright like the engine
box = view.active_cellview().layout().top_cell().dbbox()
scale = 4.0
view.save_image(png_file, int(box.width() * scale), int(box.height() * scale))
print(f"layout image {png_file}")
