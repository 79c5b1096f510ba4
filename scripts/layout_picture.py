# ===========================================================================
# layout_picture.py : placement map of a DEF, coloured by unit
# ===========================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=FILE.def -rd png=OUT.png

import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = globals().get("def")
png_path = globals().get("png")
width = int(globals().get("width", "1000"))
if not def_path or not png_path:
    raise SystemExit("layout_picture.py needs -rd def=FILE and -rd png=FILE")

# Cell sizes from the LEF views
sizes = {}
for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
    master = None
    for line in open(path, errors="replace"):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# Colours by unit, macros and physical cells
units = [
    ("u_ingress", 0xd95f02), ("u_hash", 0xe7298a), ("u_row_table", 0x7570b3),
    ("u_tag_filter", 0x1b9e77), ("u_queue", 0x66a61e), ("u_window", 0x1f78b4),
    ("g_lane", 0xe6ab02), ("u_emitter", 0xa6761d), ("u_regs", 0x666666),
]
other_colour = 0xbbbbbb
macro_colour = 0x303030

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for name, colour in units + [("other", other_colour), ("macro", macro_colour), ("die", 0x000000)]:
    layers[name] = layout.layer(len(layers) + 1, 0, name)

text = open(def_path, errors="replace").read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units_per_um for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
top.shapes(layers["die"]).insert(pya.DBox(*die))

section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
for statement in section.split(";"):
    found = pattern.search(statement)
    if not found or found.group(2) not in sizes:
        continue
    name, master, x, y, orient = found.groups()
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / units_per_um, float(y) / units_per_um
    name = name.replace("\\", "")
    if master.startswith("fake"):
        layer = layers["macro"]
    else:
        layer = next((layers[unit] for unit, _ in units if name.startswith(unit)), layers["other"])
    top.shapes(layer).insert(pya.DBox(x0, y0, x0 + w, y0 + h))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().cell("placement").cell_index(), 0)
for name, colour in units + [("other", other_colour), ("macro", macro_colour), ("die", 0x000000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    properties.transparent = name == "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = pya.DBox(*die)
view.zoom_box(box)
view.save_image(png_path, width, int(width * box.height() / box.width()))
print(f"wrote {png_path}")
