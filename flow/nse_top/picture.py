# Top layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# group colors
styles = [
    ("outline", 0x000000, 0x000000, 1),
    ("partition", 0x424242, 0xf5f5f5, 1),
    ("physical", 0xd0d0d0, 0xd0d0d0, 0),
    ("other", 0x9e9e9e, 0x9e9e9e, 0),
    ("softbit", 0x2e7d32, 0x2e7d32, 0),
    ("tap", 0x1565c0, 0x1565c0, 0),
    ("drain", 0xe65100, 0xe65100, 0),
    ("fit", 0x6a1b9a, 0x6a1b9a, 0),
    ("control", 0x00bcd4, 0x00bcd4, 0),
    ("clock", 0xc62828, 0xc62828, 0),
    ("port", 0xff6f00, 0xff6f00, 0),
]

# build a layout with a layer for each group
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}

print(f"picture: reading {boxes_path}")
with open(boxes_path) as boxes:
    for line in boxes:
        group, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[group]).insert(db.DBox(x0, y0, x1, y1))

# draw the groups
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()

# style each layer that the view made for a group
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name, frame, fill, hollow = styles[properties.source_layer - 1]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.set_layer_properties(entry, properties)
    entry.next()
view.zoom_fit()

outline = top.dbbox()
width = 1000
height = int(width * outline.height() / outline.width())
view.save_image_with_options(image_path, width, height, 0, 0, 0, db.DBox(), False)
print(f"picture: wrote {image_path} ({width} x {height})")
