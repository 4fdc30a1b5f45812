import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# LAYERS
# Routing layers of the platform's GDS map, each in its own colour. KLayout paints the first entry on top, so the
# lower layers come first, and the wide supply straps above them are drawn hatched.
layers = [
    ("M1", 19, "#bdbdbd"), ("M2", 20, "#9ecae1"), ("M3", 30, "#fdae6b"), ("M4", 40, "#a1d99b"),
    ("M5", 50, "#bcbddc"), ("M6", 60, "#fc9272"), ("M7", 70, "#fdd0a2"), ("M8", 80, "#c6dbef"),
    ("M9", 90, "#d9d9d9"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
view.clear_layers()
for name, number, colour in layers:
    if layout.find_layer(number, 0) is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0 if number < 50 else 5
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
