# ==============================================================================
# layout_png.py: layout picture with cells coloured by unit
# ==============================================================================

# klayout -zz -r scripts/layout_png.py -rd cells=X.txt -rd png=X.png [-rd width=1300]
# X.txt is written by scripts/layout_cells.tcl.

import sys
import pya

colors = [0x1f77b4, 0x2ca02c, 0xd62728, 0x9467bd, 0x17becf, 0x8c564b,
          0xff7f0e, 0xc8b400, 0xe377c2, 0xa8a8a8]
macro_fill  = 0xe4e4e4
macro_frame = 0x404040
ink         = 0x000000

def fail(message):
    print(f"layout_png: {message}")
    sys.exit(1)

# ------------------------------------------------------------------ read boxes
with open(globals()["cells"]) as dump:
    lines = dump.readlines()

units, boxes, macros, regions, core = [], {}, [], [], None
for line in lines:
    kind, rest = line.split(" ", 1)
    if kind == "unit":
        unit, legend = rest.strip().split(" ", 1)
        units.append((unit, legend))
        boxes[unit] = []
        continue
    *corners, name = rest.strip().split(" ", 4)
    box = pya.DBox(*(float(value) for value in corners))
    if kind == "cell":
        boxes[name].append(box)
    elif kind == "macro":
        macros.append((name, box))
    elif kind == "region":
        regions.append(box)
    elif kind == "core":
        core = box

if core is None or not regions or len(macros) != 10:
    fail(f"core, region and 10 macros expected, found {core}, {len(regions)} and {len(macros)}")
for unit, legend in units:
    if not boxes[unit]:
        fail(f"no cell of unit {unit}")
if len(units) > len(colors):
    fail(f"{len(units)} units but {len(colors)} colours")

# ------------------------------------------------------------------ layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.cell(layout.add_cell("normalizer"))
font = pya.TextGenerator.default_generator()
layers = {}

def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]

def text(string, x, y, size, angle=0):
    shapes = font.text(string, layout.dbu, size / font.dheight())
    top.shapes(layer("text")).insert(shapes.transformed(pya.ICplxTrans(1, angle, False, 0, 0))
                                     .moved(round(x / layout.dbu), round(y / layout.dbu)))

for unit, legend in units:
    for box in boxes[unit]:
        top.shapes(layer(unit)).insert(box)

for label, box in macros:
    top.shapes(layer("macro")).insert(box)
    size = min(4.5, 0.8 * box.height() / (0.75 * len(label)))
    length = 0.75 * size * len(label)
    text(label, box.center().x + 0.35 * size, box.center().y - length / 2, size, 90)

for box in regions:
    top.shapes(layer("region")).insert(box)
top.shapes(layer("core")).insert(core)

# ------------------------------------------------------------------ legend
entries = [(unit, legend) for unit, legend in units] + [("macro", "SRAM macro"), ("region", "VDD_SW region")]
rows = (len(entries) + 2) // 3
column = core.width() / 3
for index, (name, legend) in enumerate(entries):
    x = core.left + (index // rows) * column
    y = core.bottom - 8.0 - (index % rows) * 6.5
    top.shapes(layer(name)).insert(pya.DBox(x, y, x + 5.0, y + 3.5))
    text(legend, x + 7.0, y, 3.5)
bottom = core.bottom - 8.0 - rows * 6.5

# ------------------------------------------------------------------ view
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

def style(name, fill, frame, width=1, hollow=False):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = 0
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    view.insert_layer(view.end_layers(), props)

for (unit, legend), color in zip(units, colors):
    style(unit, color, color)
style("macro", macro_fill, macro_frame)
style("text", ink, ink, 0)
style("region", ink, ink, 3, True)
style("core", ink, ink, 1, True)

frame = pya.DBox(core.left - 3.0, bottom, core.right + 3.0, core.top + 3.0)
width = int(globals().get("width", "1300"))
height = round(width * frame.height() / frame.width())
view.save_image_with_options(globals()["png"], width, height, 0, 1, 0, frame, False)
print(f"layout_png: {globals()['png']} {width} x {height}")
