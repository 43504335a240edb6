# Layout picture for the README

import sys

import klayout.db as db
import klayout.lay as lay

data_file, image_file = sys.argv[1], sys.argv[2]

# Pick a colour for each unit, the macros and the clock trunk
units = {
    "u_ingress": 0xfdb462, "u_lookup": 0xb3de69, "u_select": 0xffed6f,
    "u_queue": 0x80b1d3, "u_dispatch": 0xbc80bd, "u_feedback": 0x8dd3c7,
    "u_csr": 0xfccde5, "u_ahb": 0xbebada, "other": 0xdedede,
}
macro_colour = 0x303030
trunk_colours = {"M5": 0x000000, "M6": 0xd7191c}
text_colour = 0x000000

width = 900
margin = 2.0
legend_height = 5.0
# The fixed font of the view is about 8 pixels a character
character_pixels = 8.0

# Give each colour a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("hwamei_voq")
layers = {}
sources = []


def layer(name, colour, hollow=False, line_width=1):
    index = len(sources) + 1
    layers[name] = layout.layer(index, 0)
    sources.append((f"{index}/0", colour, hollow, line_width))
    return layers[name]


for unit, colour in units.items():
    layer(unit, colour)
layer("macro", macro_colour, hollow=True, line_width=2)
for name, colour in trunk_colours.items():
    layer(name, colour)
layer("label", text_colour)

# Read the boxes that the database script wrote
die = None
macros = []
with open(data_file) as lines:
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            die = db.DBox(*[float(value) for value in fields[1:5]])
        elif kind == "cell":
            box = db.DBox(*[float(value) for value in fields[2:6]])
            top.shapes(layers[fields[1]]).insert(box)
        elif kind == "macro":
            box = db.DBox(*[float(value) for value in fields[3:7]])
            top.shapes(layers["macro"]).insert(box)
            macros.append((fields[1], box))
        elif kind == "trunk":
            # Widen each wire to over a pixel, or it vanishes at this scale
            box = db.DBox(*[float(value) for value in fields[2:6]]).enlarged(0.12, 0.12)
            top.shapes(layers[fields[1]]).insert(box)
        else:
            sys.exit(f"layout picture: unparsed line in {data_file}: {line.strip()}")
if die is None:
    sys.exit(f"layout picture: no die in {data_file}")

scale = width / (die.width() + 2 * margin)


# Label each macro along its long side, with its instance name less the
# wrapper's u_macro
generator = db.TextGenerator.default_generator()
for name, box in macros:
    label = name.removesuffix(".u_macro").split(".")[-1]
    text = generator.text(label, layout.dbu, 3.0)
    bounds = text.bbox()
    if box.height() > box.width():
        text.transform(db.Trans(db.Trans.R90, 0, 0))
        bounds = text.bbox()
    centre = box.center()
    shift = db.Vector(round(centre.x / layout.dbu) - bounds.center().x,
                      round(centre.y / layout.dbu) - bounds.center().y)
    top.shapes(layers["label"]).insert(text.moved(shift))

# Draw one line of legend under the die, a square and a name a colour
entries = [(unit, unit.removeprefix("u_")) for unit in units]
entries += [("macro", "macro"), ("M5", "core_clk trunk M5"), ("M6", "M6")]
x = die.left
y = die.bottom - legend_height + 1.0
square = 2.0
for name, text in entries:
    top.shapes(layers[name]).insert(db.DBox(x, y, x + square, y + square))
    label = db.DText(text, db.DTrans(db.DVector(x + square + 0.6, y + square / 2)))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["label"]).insert(label)
    x += square + 0.6 + len(text) * character_pixels / scale + 2.4
if x > die.right + margin:
    sys.exit("layout picture: the legend is wider than the picture")

# Render the die and the legend at the picture's width
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for source, colour, hollow, line_width in sources:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = db.DBox(die.left - margin, die.bottom - legend_height - margin,
                die.right + margin, die.top + margin)
height = round(frame.height() * scale)
view.zoom_box(frame)
view.save_image(image_file, width, height)
print(f"Layout picture: {image_file}, {width} x {height} pixels")
