# ----------------------------------------------------------------------
# picture.py    layout picture of a placed level, klayout batch
# ----------------------------------------------------------------------

# klayout -zz -r picture.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + lefs.split()
config.map_file = platform + "/sg13g2.map"
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(platform + "/sg13g2.lyp")

# Cells and macros as frames, so the picture shows placement and the
# grid rather than the cells' own metal
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-color", "#505050")
view.zoom_fit()

width = int(width) if "width" in globals() else 1000
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture {png} {width} x {height}")
