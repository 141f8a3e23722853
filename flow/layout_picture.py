import os
import klayout.lay as lay

# outlines and the signal layers M3 and M4 by the kit's layer numbers; M2
# is left out, since its supply rails would cover the cells
layers = [
    ("235/0", "#d5dbe1"),
    ("30/0", "#4a7fb5"),
    ("40/0", "#d98c2b"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.clear_layers()
for source, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

box = view.active_cellview().layout().top_cell().dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(os.environ["PICTURE"], width, height)
