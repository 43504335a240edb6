# Routed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]

# Signal layers from the platform's layer map, lower layers lighter
layers = [
    ("M2", 20, 0xd0d0d0), ("M3", 30, 0xa8c8e8), ("M4", 40, 0x90d090),
    ("M5", 50, 0xe8b060), ("M6", 60, 0xd06060), ("M7", 70, 0x7040a0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
view.max_hier()
view.clear_layers()
for name, number, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_file, 900, 600)
print(f"Routed picture: {image_file}")
