# Routed partition picture

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, image_path = sys.argv[1], sys.argv[2]

# routing layers and their colours, lowest first
styles = [
    ("M2", 20, 0xb0bec5),
    ("M3", 30, 0x1e88e5),
    ("M4", 40, 0x43a047),
    ("M5", 50, 0xe53935),
]

print(f"routed picture: reading {gds_path}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, False)
view.max_hier()
layout = view.cellview(index).layout()

# show only the routing layers, each in its own colour
view.clear_layers()
for name, number, colour in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

# draw the die outline
outline = layout.top_cell().dbbox()
marker = lay.Marker(view)
marker.set(outline)
marker.color = 0x000000
marker.line_width = 1

view.zoom_fit()
width = 900
height = int(width * outline.height() / outline.width())
view.save_image_with_options(image_path, width, height, 0, 0, 0, db.DBox(), False)
print(f"routed picture: wrote {image_path} ({width} x {height})")
