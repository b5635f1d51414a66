# Alrescha-HDR layout picture

import pya

# Load the stream with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# Hide the supply straps and the cells' inner layers
hidden = {"TopMetal1", "TopMetal2", "Activ", "GatPoly", "Cont", "NWell", "pSD", "nSD"}
for layer in view.each_layer():
    if layer.name.split(".")[0] in hidden:
        layer.visible = False

# Save a small picture of the whole block
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
width = 900
height = round(width * box.height() / box.width())
print(f"picture: {png} at {width} x {height}")
view.save_image(png, width, height)
