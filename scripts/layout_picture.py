# Layout picture from a DEF
#
# Usage: python layout_picture.py DEF PNG LEF...
# Draws the die, the standard cells and the macros of a placed or routed DEF into a PNG.

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read the DEF with the technology and cell LEFs
print(f"layout_picture: reading {def_file}")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Take the macros' sizes from their LEFs, since their cells hold no shapes
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Copy each instance's box onto a layer by its kind
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell(top.name)
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(top.bbox())
counts = {"cells": 0, "macros": 0}
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if box.empty() and name in sizes:
        width, height = sizes[name]
        box = db.Box(0, 0, round(width / placed.dbu), round(height / placed.dbu)).transformed(instance.trans)
    if name.startswith("fakeram") or name.startswith("vqm_lane"):
        canvas.shapes(macro_layer).insert(box)
        counts["macros"] += 1
    elif not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        canvas.shapes(cell_layer).insert(box)
        counts["cells"] += 1
print(f"layout_picture: {counts['cells']} cells, {counts['macros']} macros")

# Render the layers with plain colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
for layer, fill, frame in ((die_layer, 0xffffff, 0x000000), (cell_layer, 0x3070c0, 0x3070c0), (macro_layer, 0xc06030, 0x803010)):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 560)
print(f"layout_picture: wrote {png_file}")
