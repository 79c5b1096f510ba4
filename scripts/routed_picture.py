# ===========================================================================
# routed_picture.py : picture of a routed GDS, routing layers only
# ===========================================================================
# Run as: klayout -zz -r scripts/routed_picture.py -rd gds=FILE.gds -rd png=OUT.png

import pya

gds_path = globals().get("gds")
png_path = globals().get("png")
width = int(globals().get("width", "1200"))
if not gds_path or not png_path:
    raise SystemExit("routed_picture.py needs -rd gds=FILE and -rd png=FILE")

# ASAP7 GDS numbers of M1 to M9 and their colours
metals = [
    ("M1", 19, 0x9e9e9e), ("M2", 20, 0x1f78b4), ("M3", 30, 0x33a02c),
    ("M4", 40, 0xe31a1c), ("M5", 50, 0xff7f00), ("M6", 60, 0x6a3d9a),
    ("M7", 70, 0xb15928), ("M8", 80, 0x999999), ("M9", 90, 0x666666),
]

view = pya.LayoutView()
view.load_layout(gds_path, False)
view.max_hier()
view.clear_layers()
for name, number, colour in metals:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0" % number
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if name in ("M8", "M9") else 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

# Macro outlines from the boundary layer
props = pya.LayerPropertiesNode()
props.source = "235/0"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print("routed_picture.py: %s written, %d x %d" % (png_path, width, height))
