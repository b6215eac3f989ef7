# ==============================================================================
# layout_png.py: small layout picture from a DEF
# ==============================================================================

# klayout -zz -r scripts/layout_png.py -rd def=X.def -rd png=X.png
#   [-rd extra_lefs="a.lef b.lef"] [-rd layers="M1 M2"] [-rd width=1200]
#   [-rd box="x0 y0 x1 y1"]

import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------ technology
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for name in ("fakeram_256x128", "fakeram7_128x64"):
    lef_files.append(os.path.join(platform, "lef", f"{name}.lef"))
lef_files += globals().get("extra_lefs", "").split()
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS"

# ------------------------------------------------------------------ view
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

colors = {"M1": 0x2060ff, "M2": 0x20a0ff, "M3": 0x20c060, "M4": 0x60c020, "M5": 0xc0a000,
          "M6": 0xe07000, "M7": 0xd02020, "M8": 0x9020c0, "M9": 0x606060,
          "OUTLINE": 0x000000, "REGIONS": 0x00a0a0}
shown = globals().get("layers", "").split() or list(colors)
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    base = info.name.split(".")[0] if info.name else ""
    if base not in shown or ".PIN" in info.name or ".LABEL" in info.name:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = colors.get(base, 0x808080)
    props.frame_color = colors.get(base, 0x808080)
    props.dither_pattern = 1 if base in ("OUTLINE", "REGIONS") else 0
    props.transparent = base in ("OUTLINE", "REGIONS")
    view.insert_layer(view.end_layers(), props)

box = globals().get("box", "")
if box:
    x0, y0, x1, y1 = (float(value) for value in box.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    top = view.active_cellview().cell.dbbox()
    x0, y0, x1, y1 = top.left, top.bottom, top.right, top.top
    view.zoom_fit()
width = int(globals().get("width", "1200"))
view.save_image(globals()["png"], width, int(width * (y1 - y0) / (x1 - x0)))
