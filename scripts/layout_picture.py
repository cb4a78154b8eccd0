import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

shapes_file, picture = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("str_channel")
layers = {}
numbers = {}
sums = defaultdict(lambda: [0.0, 0.0, 0])

with open(shapes_file) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        if kind not in layers:
            numbers[kind] = len(layers) + 1
            layers[kind] = layout.layer(numbers[kind], 0, kind)
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[kind]).insert(box)
        if kind.startswith("cell:"):
            centre = sums[kind[5:]]
            centre[0] += box.center().x
            centre[1] += box.center().y
            centre[2] += 1

# unit names at the centres of their cells
numbers["label"] = len(layers) + 1
layers["label"] = layout.layer(numbers["label"], 0, "label")
for unit, (x, y, count) in sums.items():
    if count > 50 and unit != "other":
        top.shapes(layers["label"]).insert(db.DText(unit, x / count, y / count))

palette = [0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948, 0xb07aa1,
           0xff9da7, 0x9c755f, 0xbab0ac, 0x86bcb6, 0xd37295, 0x8cd17d, 0xb6992d, 0x499894]
# colour and dither pattern
styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "blockage": (0x9090e0, 3),
    "tap": (0xc0c0c0, 0),
    "macro": (0x303030, 0),
    "macro_pin": (0xff0000, 0),
    "pin": (0x0000ff, 0),
    "label": (0x000000, 1),
    "cell:other": (0xd0d0d0, 0),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# unnamed logic in grey, flops in the colour of their unit
units = sorted(kind for kind in layers if kind.startswith("cell:") and kind != "cell:other")
units.insert(0, "cell:other")
order = ["blockage", "core", "tap"] + units + ["macro", "macro_pin", "pin", "die", "label"]
for kind in order:
    if kind not in layers:
        continue
    if kind in styles:
        colour, pattern = styles[kind]
    elif kind.startswith("cell:"):
        colour, pattern = palette[units.index(kind) % len(palette)], 0
        print(f"{kind[5:]} #{colour:06x}")
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(picture, 1100, 720)
