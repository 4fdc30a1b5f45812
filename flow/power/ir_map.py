import argparse
import csv
import os
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("csv")
parser.add_argument("png")
parser.add_argument("--net", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--square", type=float, default=4.0, help="um, side of one square of the map")
parser.add_argument("--feeds", help="the solver's source file, drawn as black points")
parser.add_argument("--blocks", help="hard instances and their outlines, drawn in the colour of their node")
arguments = parser.parse_args()
square = arguments.square

# DROP BY SQUARE
# The worst drop of the instance pins in each square of the map, in mV. VSS counts its rise above ground.
outlines = {}
if arguments.blocks:
    with open(arguments.blocks) as handle:
        for line in handle:
            name, *box = line.split()
            outlines[name] = [float(value) for value in box]
worst = {}
blocks = {}
with open(arguments.csv) as handle:
    for row in csv.DictReader(handle):
        voltage = float(row["Voltage"])
        drop = 1000 * (arguments.supply - voltage if arguments.net != "VSS" else voltage)
        if row["Instance"] in outlines:
            blocks[row["Instance"]] = drop
            continue
        key = (int(float(row["X location"]) // square), int(float(row["Y location"]) // square))
        worst[key] = max(worst.get(key, 0.0), drop)
if not worst:
    raise SystemExit(f"{arguments.csv} has no pin voltages")
peak = max(list(worst.values()) + list(blocks.values()))

# COLOUR SCALE
# Ten equal steps from blue (no drop) to red (the worst drop on the rail).
steps = 10
palette = [
    "#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8", "#fee090", "#fdae61", "#f46d43", "#d73027", "#a50026",
]
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("ir_map")
layers = [layout.layer(index, 0) for index in range(steps)]
for name, drop in blocks.items():
    step = min(steps - 1, int(steps * drop / peak)) if peak > 0 else 0
    canvas.shapes(layers[step]).insert(db.DBox(*outlines[name]))
for (column, row), drop in worst.items():
    step = min(steps - 1, int(steps * drop / peak)) if peak > 0 else 0
    canvas.shapes(layers[step]).insert(db.DBox(column * square, row * square, (column + 1) * square, (row + 1) * square))
left = min(column for column, _ in worst) * square
right = (max(column for column, _ in worst) + 1) * square
top = (max(row for _, row in worst) + 1) * square

# FEED POINTS
feed_layer = layout.layer(steps + 2, 0)
if arguments.feeds:
    with open(arguments.feeds) as handle:
        for line in handle:
            x, y = (float(value) for value in line.split(",")[:2])
            canvas.shapes(feed_layer).insert(db.DBox(x - square / 8, y - square / 8, x + square / 8, y + square / 8))

# LEGEND
# A bar of the ten colours under the map, with the drop at each end, and the title above it.
label = layout.layer(steps, 0)
bar = (right - left) / steps
for step in range(steps):
    canvas.shapes(layers[step]).insert(db.DBox(left + step * bar, -4 * square, left + (step + 1) * bar, -2.5 * square))
text_size = (right - left) / 60
canvas.shapes(label).insert(db.DText("0 mV", db.DTrans(db.DVector(left, -6 * square)), text_size, -1))
canvas.shapes(label).insert(db.DText(f"{peak:.2f} mV", db.DTrans(db.DVector(right - 6 * bar / 5, -6 * square)),
                                     text_size, -1))
canvas.shapes(label).insert(db.DText(
    f"{arguments.title}: worst {arguments.net} drop {peak:.2f} mV, {100 * peak / 1000 / arguments.supply:.2f}% of "
    f"{arguments.supply} V", db.DTrans(db.DVector(left, top + 2 * square)), text_size, -1))

with tempfile.TemporaryDirectory() as folder:
    path = os.path.join(folder, "ir_map.gds")
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.load_layout(path, True)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        source = properties.source_layer
        if source < steps or source == steps + 2:
            colour = int(palette[source][1:], 16) if source < steps else 0
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0
        layer.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.png, 900, 900)
print(f"{arguments.png}: {len(worst)} squares, worst {arguments.net} drop {peak:.2f} mV "
      f"({100 * peak / 1000 / arguments.supply:.2f}%)")
