# ============================================================================
# layout_picture.py
# Render the layout picture from the shape dump
# ============================================================================
# Usage: klayout -zz -rd shapes=FILE -rd png=FILE -r scripts/layout_picture.py

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gyula_scu")
layers = {kind: layout.layer(index, 0) for index, kind in
          enumerate(["die", "cell", "flop", "macro", "pin", "blockage"], start=1)}
colors = {"die": 0x000000, "cell": 0x7fa7d9, "flop": 0x2f5f9f, "macro": 0xc05030,
          "pin": 0x10a040, "blockage": 0xdddddd}


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values[:4])
    return pya.DBox(x0, y0, x1, y1)


die = None
for line in open(shapes):
    words = line.split()
    if not words:
        continue
    kind = words[0]
    if kind not in layers:
        raise SystemExit(f"unparsed line: {line.strip()}")
    shape = box(words[1:5])
    if kind == "pin":
        center = shape.center()
        shape = pya.DBox(center.x - 1.0, center.y - 1.0, center.x + 1.0, center.y + 1.0)
    if kind == "die":
        die = shape
    top.shapes(layers[kind]).insert(shape)
if die is None:
    raise SystemExit("no die line in the shape dump")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("gyula_scu")
for kind in ["blockage", "cell", "flop", "macro", "pin", "die"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.transparent = kind == "die"
    properties.width = 2 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 800)
print(f"wrote {png}")
