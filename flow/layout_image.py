import os
import klayout.db as db
import klayout.lay as lay

source = os.environ["IMAGE_SOURCE"]
image = os.environ["IMAGE_FILE"]
lefs = os.environ.get("IMAGE_LEFS", "").split()
layers = os.environ["IMAGE_LAYERS"]
width = int(os.environ.get("IMAGE_WIDTH", "1000"))

# LAYOUT
view = lay.LayoutView()
options = db.LoadLayoutOptions()
if source.endswith(".def"):
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
view.load_layout(source, options, True)
view.load_layer_props(layers)
view.max_hier()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

# Only what shows the floorplan: cell outlines, macros and the upper metals.
shown = os.environ.get("IMAGE_SHOWN", "").split()
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = any(name in properties.name or name in properties.source for name in shown)
        view.set_layer_properties(layer, properties)
        layer.next()

height = int(width * box.height() / box.width())
view.save_image(image, width, height)
