import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Cell sizes from the LEF files, and placements from the DEF's components.
sizes = {}
for lef_file in lef_files:
    master = None
    for line in open(lef_file):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))

placements = []
in_components = False
for line in open(def_file):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components and words[:1] == ["-"]:
        master = words[2]
        if "(" in words:
            at = words.index("(")
            x, y, orientation = int(words[at + 1]), int(words[at + 2]), words[at + 4]
            width, height = sizes.get(master, (0.0, 0.0))
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            placements.append((x, y, width, height))

# PICTURE
# The placed layout is redrawn flat: cells and macros as filled boxes, supply straps and pins above them.
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(["cells", "macros", "M5", "M6", "M7", "pins"], 1)}
for x, y, width, height in placements:
    box = db.Box(x, y, x + int(round(width / source.dbu)), y + int(round(height / source.dbu)))
    cell.shapes(layers["macros" if width * height > 20.0 else "cells"]).insert(box)
# A supply layer is drawn only when it has at most one shape for every four pixels of the
# picture's width, or it would hide the cells (the top's M7 wires are 0.768 um apart).
image_width = 1400
for info_index in source.layer_indexes():
    info = source.get_info(info_index)
    name = info.name or ""
    base = name.split(".")[0]
    if base in ("M5", "M6", "M7") and "PIN" not in name and "LABEL" not in name:
        wires = [shape for shape in top.shapes(info_index).each() if shape.is_box() or shape.is_path() or shape.is_polygon()]
        if len(wires) > image_width / 4:
            continue
        for shape in wires:
            cell.shapes(layers[base]).insert(shape.polygon if not shape.is_box() else shape.box)
    if name.endswith("PIN"):
        for shape in top.shapes(info_index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) * source.dbu < 2.0:
                cell.shapes(layers["pins"]).insert(box.enlarged(300, 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
view.clear_layers()
styles = {"cells": (0x9090a0, 0), "macros": (0x404060, 0), "M5": (0xd0a000, 1), "M6": (0xc03030, 1), "M7": (0x30a030, 1), "pins": (0x0030ff, 0)}
for number, name in enumerate(styles, 1):
    colour, hollow = styles[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if hollow else 0
    properties.transparent = bool(hollow)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
bounds = cell.dbbox()
view.save_image(image_file, image_width, int(image_width * bounds.height() / max(bounds.width(), 1e-3)))
print(f"image: {os.path.basename(image_file)} from {os.path.basename(def_file)}")
