# Layout picture of a DEF with its LEF views, for runs/ and the README
#
#   klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="a.lef b.lef" -rd png=X.png [-rd width=900]

import pya

lefs = lefs.split()
width = int(globals().get("width", "900"))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_placement_blockages = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

bbox = view.active_cellview().cell.dbbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
