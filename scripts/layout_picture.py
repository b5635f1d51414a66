# Layout picture from a DEF
import os
import pya

def_path = DEF
png_path = OUT
lef_paths = LEFS.split(",")
width = int(WIDTH) if "WIDTH" in globals() else 1200

# Read the DEF with the LEF views of the kit and the macro
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().bbox()
height = max(200, int(width * box.height() / max(1, box.width())))
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path}, {width} x {height} pixels")
