# Placed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

# Colours of the units, macros and pins
colours = {
    "macro": 0x808080, "u_ingress": 0xe6194b, "u_lookup": 0x3cb44b,
    "u_select": 0xffe119, "u_queue": 0x4363d8, "u_dispatch": 0xf58231,
    "u_feedback": 0x911eb4, "u_csr": 0x42d4f4, "u_ahb": 0xf032e6,
    "other": 0xbfbfbf, "pin": 0x000000, "outline": 0x000000,
}

boxes_file, image_file = sys.argv[1], sys.argv[2]

# Read the rectangles that the report wrote, one per line
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for index, kind in enumerate(colours):
    layers[kind] = layout.layer(index + 1, 0)
with open(boxes_file) as lines:
    for line in lines:
        kind, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        top.shapes(layers.get(kind, layers["other"])).insert(box)

# Draw each kind filled in its colour, the outline as a frame
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 620)
print(f"Placed picture: {image_file}")
