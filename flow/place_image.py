import os
import klayout.db as db
import klayout.lay as lay

boxes = os.environ["IMAGE_BOXES"]
image = os.environ["IMAGE_FILE"]
width = int(os.environ.get("IMAGE_WIDTH", "900"))
style = os.environ.get("IMAGE_STYLE", "units")

# BOXES
groups = {}
with open(boxes) as source:
    for line in source:
        group, *numbers = line.split()
        groups.setdefault(group, []).append([int(value) for value in numbers])
die = groups.pop("die")[0]
floorplan = ["slot", "halo", "macro"]
wires = ["clock_wire", "lclk_wire", "fclk_wire"]
cells = [name for name in groups if name not in floorplan + wires]

# STYLES
# Each layer is drawn over the ones before it and has a legend entry.
frame = {"slot": ("slot (soft)", "#f3e7b0"), "halo": ("halo", "#e8b27a"), "macro": ("SRAM macro", "#404040")}
layers = [(*frame[name], groups.get(name, [])) for name in floorplan]
if style == "units":
    palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
               "#bfef45", "#469990", "#9a6324", "#800000", "#808000", "#000075"]
    units = sorted(name for name in cells if name.startswith("u_"))
    layers.append(("other cells", "#c8c8c8", groups.get("other", [])))
    layers += [(name, palette[index % len(palette)], groups[name]) for index, name in enumerate(units)]
    layers.append(("clock cells", "#000000", groups.get("clock", [])))
elif style == "route":
    layers.append(("cells", "#cfcfcf", [box for name in cells for box in groups[name]]))
    colors = {"clock_wire": ("scan_clk", "#8000c0"), "lclk_wire": ("lclk tree", "#0050e0"),
              "fclk_wire": ("fclk tree", "#e00000")}
    layers += [(*colors[name], groups[name]) for name in wires if name in groups]
elif style == "density":
    # Standard-cell area in square bins of about IMAGE_BIN microns, each
    # cell split between the bins that it overlaps.
    size = float(os.environ.get("IMAGE_BIN", "20")) * 1000
    count_x = max(1, round((die[2] - die[0]) / size))
    count_y = max(1, round((die[3] - die[1]) / size))
    step_x = (die[2] - die[0]) / count_x
    step_y = (die[3] - die[1]) / count_y
    area = [[0.0] * count_x for _ in range(count_y)]
    for name in cells:
        for x1, y1, x2, y2 in groups[name]:
            for i in range(int((x1 - die[0]) // step_x), min(count_x, int((x2 - die[0]) // step_x) + 1)):
                left = die[0] + i * step_x
                width_in = min(x2, left + step_x) - max(x1, left)
                for j in range(int((y1 - die[1]) // step_y), min(count_y, int((y2 - die[1]) // step_y) + 1)):
                    bottom = die[1] + j * step_y
                    area[j][i] += width_in * (min(y2, bottom + step_y) - max(y1, bottom))
    shares = [[value / (step_x * step_y) for value in row] for row in area]
    peak = max(max(row) for row in shares)
    print(f"bins {count_x} x {count_y} of {step_x / 1000:.1f} x {step_y / 1000:.1f} um, peak {100 * peak:.0f}%")

    ramp = ["#f0f0f0", "#fff5c0", "#ffe680", "#fecc5c", "#fdae4b", "#fd8d3c",
            "#f16913", "#e31a1c", "#bd0026", "#800026"]
    classes = [[] for _ in ramp]
    for j, row in enumerate(shares):
        for i, share in enumerate(row):
            x = die[0] + i * step_x
            y = die[1] + j * step_y
            classes[min(len(ramp) - 1, int(share * len(ramp)))].append(
                [round(x), round(y), round(x + step_x), round(y + step_y)])
    layers = [(f"{10 * index}-{10 * index + 10}%", color, classes[index]) for index, color in enumerate(ramp)]
    layers += [("halo", "#9fb3c8", groups.get("halo", [])), (*frame["macro"], groups.get("macro", []))]

# LAYOUT
# The legend stands under the die, one swatch and label per layer.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_width = die[2] - die[0]
swatch = die_width // 90
pitch = 2 * swatch
longest = max(len(label) for label, color, shapes in layers)
columns = max(1, min(len(layers), int(die_width / ((4 + 0.7 * longest) * swatch))))
outline = layout.layer(db.LayerInfo(998, 0))
top.shapes(outline).insert(db.Box(*die))
labels = layout.layer(db.LayerInfo(999, 0))
for number, (label, color, shapes) in enumerate(layers, 1):
    target = top.shapes(layout.layer(db.LayerInfo(number, 0)))
    for x1, y1, x2, y2 in shapes:
        target.insert(db.Box(x1, y1, x2, y2))
    x = die[0] + ((number - 1) % columns) * (die_width // columns)
    y = die[1] - (1 + (number - 1) // columns) * pitch - swatch
    target.insert(db.Box(x, y, x + 2 * swatch, y + swatch))
    top.shapes(labels).insert(db.Text(label, db.Trans(db.Vector(x + 3 * swatch, y))))
if style == "density":
    title = f"standard-cell area as a share of each {step_x / 1000:.0f} um bin, peak {100 * peak:.0f}%"
    top.shapes(labels).insert(db.Text(title, db.Trans(db.Vector(die[0], die[3] + swatch))))

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for number, (label, color, shapes) in enumerate(layers, 1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = int(color[1:], 16)
    props.frame_color = props.fill_color
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "998/0"
props.frame_color = 0
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

# Texts take the text colour, while the origin mark that the viewer puts
# under each one takes the layer's colour and so disappears in the white.
props = lay.LayerPropertiesNode()
props.source = "999/0"
props.frame_color = 0xffffff
view.insert_layer(view.end_layers(), props)
view.set_config("text-color", "#000000")

view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
rows_used = (len(layers) + columns - 1) // columns
shown = db.DBox(die[0], die[1] - (rows_used + 1) * pitch, die[2], die[3] + 2 * pitch)
shown = shown.enlarged(swatch, swatch) * layout.dbu
view.zoom_box(shown)
view.save_image(image, width, int(width * shown.height() / shown.width()))
