import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cell outlines and the straps from M5 to M7
shown = {"M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    base = name.split(".")[0].split("/")[0]
    properties.visible = base in shown or "OUTLINE" in name.upper() or "PR" in name.upper()
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(0).cell.dbbox()
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(os.environ["PICTURE"], width, height)
