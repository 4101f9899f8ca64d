# ============================================================================
# layout_picture.py
# Render the placement picture, shaded by unit
# ============================================================================
# Usage: klayout -zz -rd shapes=FILE -rd png=FILE -r scripts/layout_picture.py

import re
import sys

import pya

# Unit colours
unit_colors = {
    "vertex_store": 0x1f5fbf,
    "assembler":    0x17b8cf,
    "clip":         0x8a4fc8,
    "divide":       0xf08a1c,
    "edge_stage":   0x2e9e3a,
    "plane":        0xd62f2f,
    "expander":     0xe6c619,
    "output_stage": 0x8c5a3c,
    "config_regs":  0xe36fbf,
    "ring":         0x16305e,
    "top":          0xb4b4b4,
}
top_level = {"top", "core_reset_sync", "ring_reset_sync", "ring_reset_core_sync", "xfer_gate", "xfer_pair_gate"}

# Pin colours by interface
interfaces = [
    ("vtx_",       "vertex",     unit_colors["vertex_store"]),
    ("idx_",       "index",      unit_colors["assembler"]),
    ("rast_",      "rasterizer", unit_colors["output_stage"]),
    ("ring_",      "ring",       unit_colors["ring"]),
    ("core_",      "core",       0x000000),
    ("scan_",      "scan",       0x707070),
]

# Macro labels
macro_labels = [
    (r"^vertex_store/g_bank\\?\[(\d)\\?\]\.bank/macro$", "bank {}"),
    (r"^output_stage/(high|low)_half/macro$", "record {}"),
]

# Sizes in um
mark_length = 5.0
mark_width  = 0.6
label_size  = 4.5
label_bias  = 0.2
margin      = 8.0

layout = pya.Layout()
layout.dbu = 0.001
picture = layout.create_cell("gyula_scu")
layers = {}


# KLayout exits with status 0 on SystemExit with a message, so failures
# print to stderr and exit with status 1 themselves.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0)
    return layers[name]


def numbers(line, words, count):
    if len(words) < count:
        fail(f"unparsed line: {line.strip()}")
    try:
        return [float(word) for word in words[:count]]
    except ValueError:
        fail(f"unparsed line: {line.strip()}")


def label(text, box):
    generator = pya.TextGenerator.default_generator()
    scale = label_size / generator.dheight()
    vertical = box.height() > 2 * box.width()
    length = box.height() if vertical else box.width()
    lines = [text]
    if generator.text(text, layout.dbu, scale).bbox().width() * layout.dbu > 0.8 * length:
        lines = text.split()
    region = pya.Region()
    for number, line in enumerate(lines):
        glyphs = generator.text(line, layout.dbu, scale, False, label_bias)
        glyphs.move(-glyphs.bbox().center().x, -round(number * 1.6 * label_size / layout.dbu))
        region += glyphs
    if vertical:
        region.transform(pya.Trans(pya.Trans.R90))
    center = box.center()
    shift = pya.Vector(round(center.x / layout.dbu) - region.bbox().center().x,
                       round(center.y / layout.dbu) - region.bbox().center().y)
    picture.shapes(layer("label")).insert(region.moved(shift))


# Read the dump
outline = None
blockages = []
macros = []
pins = []
counts = {}
for line in open(shapes):
    words = line.split()
    if not words:
        continue
    kind = words[0]
    if kind == "outline":
        values = numbers(line, words[1:], len(words) - 1)
        if len(values) < 8 or len(values) % 2:
            fail(f"unparsed line: {line.strip()}")
        outline = pya.DPolygon([pya.DPoint(values[index], values[index + 1])
                                for index in range(0, len(values), 2)])
    elif kind == "blockage":
        blockages.append(pya.DBox(*numbers(line, words[1:], 4)))
    elif kind == "cell" and len(words) == 6:
        unit = "top" if words[5] in top_level else words[5]
        if unit not in unit_colors:
            fail(f"cell of unknown unit: {line.strip()}")
        counts[unit] = counts.get(unit, 0) + 1
        picture.shapes(layer(unit)).insert(pya.DBox(*numbers(line, words[1:], 4)))
    elif kind == "macro" and len(words) == 6:
        macros.append((pya.DBox(*numbers(line, words[1:], 4)), words[5]))
    elif kind == "pin" and len(words) == 6:
        pins.append((pya.DBox(*numbers(line, words[1:], 4)), words[5]))
    else:
        fail(f"unparsed line: {line.strip()}")
if outline is None:
    fail("no outline line in the shape dump")
for unit in unit_colors:
    if unit not in counts:
        fail(f"no cells of unit {unit} in the shape dump")

# Outline, notch and blockages
die = outline.bbox()
picture.shapes(layer("outline")).insert(outline)
notch = pya.Region(die.to_itype(layout.dbu)) - pya.Region(outline.to_itype(layout.dbu))
for blockage in blockages:
    notch.insert(blockage.to_itype(layout.dbu))
picture.shapes(layer("notch")).insert(notch.merged())
for polygon in notch.merged().each():
    box = polygon.bbox().to_dtype(layout.dbu)
    if box.width() > 40 and box.height() > 40:
        label("notch", box)

# Macros
for box, name in macros:
    for pattern, text in macro_labels:
        match = re.match(pattern, name)
        if match:
            break
    else:
        fail(f"no label for macro {name}")
    picture.shapes(layer("macro")).insert(box)
    label(text.format(match.group(1)), box)

# Pin marks point outward from the outline edge that holds the pin
for box, name in pins:
    for prefix, interface, color in interfaces:
        if name.startswith(prefix):
            break
    else:
        fail(f"pin of unknown interface: {name}")
    center = box.center()
    for edge in outline.each_edge():
        if edge.distance_abs(center) < 0.5 and edge.bbox().enlarged(0.5, 0.5).contains(center):
            break
    else:
        fail(f"pin off the outline: {name}")
    direction = (edge.p2 - edge.p1) * (1.0 / edge.length())
    normal = pya.DVector(direction.y, -direction.x)
    if outline.inside(center + normal * 1.0):
        normal = -normal
    tip = center + normal * mark_length
    half = pya.DVector(normal.y, -normal.x) * (mark_width / 2)
    mark = pya.DBox(center + half, tip - half)
    picture.shapes(layer(interface)).insert(mark)

# Layer styles, first drawn on top
styles = [("label", 0x000000, 0, 0), ("outline", 0x000000, 1, 2)]
styles += [(interface, color, 0, 0) for _, interface, color in interfaces]
styles += [("macro", 0x303030, 1, 2), ("notch", 0xc8c8c8, 5, 1)]
styles += [(unit, color, 0, 0) for unit, color in unit_colors.items()]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("gyula_scu")
for name, color, pattern, width in styles:
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(margin, margin))
view.save_image(png, 800, 800)

for unit in unit_colors:
    print(f"cells {unit} {counts[unit]}")
print(f"wrote {png}")
