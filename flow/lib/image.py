import os
import sys

import klayout.db as db
import klayout.lay as lay

# PLACED DEF
def_file, png_file = sys.argv[1], sys.argv[2]

# KLayout looks for relative LEF paths beside the DEF, so every path is made absolute.
lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.instance_property_name = "name"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_regions = True
config.region_layer = "FENCE"
config.produce_special_routing = False
config.produce_routing = False
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# PICTURE LAYERS
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
layers = {}
styles = [
    ("die", 0x000000, 1),
    ("fence", 0xF2C14E, 0),
    ("blockage", 0xD9534F, 9),
    ("macro", 0x7F8C9A, 0),
    ("slice", 0x2E86C1, 0),
    ("cell", 0x27AE60, 0),
    ("pin", 0xC0392B, 0),
]
for name, _, _ in styles:
    layers[name] = picture.layer(db.LayerInfo(name))

canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell
    name = str(instance.property("name") or "")
    if master.name.startswith(("TAPCELL", "FILLER", "VIA")):
        continue
    if master.bbox().width() > 4000 and master.bbox().height() > 4000 * 4:
        kind = "macro"
    elif name.startswith("u_slice"):
        kind = "slice"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())

for layer_index in placed.layer_indexes():
    info = placed.get_info(layer_index)
    kind = None
    if info.name == "FENCE":
        kind = "fence"
    elif info.name == "BLOCKAGE":
        kind = "blockage"
    elif info.name.endswith(".PIN") and info.name.split(".")[0] in ("M3", "M4", "M5", "M7"):
        kind = "pin"
    if kind == "pin":
        for shape in top.shapes(layer_index).each():
            if max(shape.bbox().width(), shape.bbox().height()) < 2 / placed.dbu:
                canvas.shapes(layers[kind]).insert(shape.bbox())
    elif kind:
        canvas.shapes(layers[kind]).insert(top.shapes(layer_index))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, color, pattern in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1000
box = top.bbox()
height = max(200, int(width * box.height() / max(1, box.width())))
if height > 1400:
    height = 1400
    width = max(200, int(height * box.width() / max(1, box.height())))
view.save_image(png_file, width, height)
