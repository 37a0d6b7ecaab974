import os
import klayout.db as db
import klayout.lay as lay

boxes = os.environ["IMAGE_BOXES"]
image = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "900"))

# LAYOUT
# One layer for each unit, so that the picture shows where the placer put it.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
colors = {}
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#469990", "#9a6324", "#800000", "#808000", "#000075", "#a9a9a9",
           "#ffe119", "#dcbeff", "#aaffc3", "#fabed4"]
fixed = {"macro": "#404040", "blockage": "#d0d0d0", "clock": "#000000", "other": "#c8c8c8"}
with open(boxes) as source:
    for line in source:
        group, *numbers = line.split()
        x1, y1, x2, y2 = (int(value) for value in numbers)
        if group == "die":
            top.shapes(layout.layer(db.LayerInfo(0, 0))).insert(db.Box(x1, y1, x2, y2))
            continue
        if group not in layers:
            number = len(layers) + 1
            layers[group] = number
            colors[number] = fixed.get(group, palette[number % len(palette)])
        top.shapes(layout.layer(db.LayerInfo(layers[group], 0))).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
order = ["blockage", "macro", "other"]
for name in sorted(layers, key=lambda key: (order.index(key) if key in order else 9, key)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[name]}/0"
    props.name = name
    props.fill_color = int(colors[layers[name]][1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "0/0"
props.frame_color = 0
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(" ".join(f"{name}={colors[layer]}" for name, layer in sorted(layers.items())))
