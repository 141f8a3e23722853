import os
import klayout.db as db
import klayout.lay as lay

# layers and colours by kind of box
kinds = {
    "die": (1, "#000000"),
    "cell": (2, "#4a7fb5"),
    "flop": (3, "#d98c2b"),
    "tap": (4, "#9aa5b1"),
    "macro": (5, "#5a9e5a"),
    "blockage": (6, "#c0392b"),
    "pin": (7, "#7b2d8b"),
    "link": (8, "#111111"),
    "congestion": (9, "#e5172f"),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
indexes = {kind: layout.layer(number, 0) for kind, (number, colour) in kinds.items()}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        if kind == "link":
            top.shapes(indexes[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], 300))
        else:
            top.shapes(indexes[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, colour) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

box = top.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(os.environ["PICTURE"], width, height)
