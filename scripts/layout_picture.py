# -----------------------------------------------------------------------------
# layout_picture.py : PNG picture of a placed or routed DEF
# -----------------------------------------------------------------------------

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
lef_files += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
lef_files += arguments.lef

# Read the DEF with cell outlines from the LEF views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.produce_labels = False
config.produce_pin_names = False
config.produce_obstructions = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Macro sizes from the LEF views, since abstracts bring no outline shape
sizes = {}
for lef_file in lef_files:
    macro = None
    for line in open(lef_file):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Instances redrawn by kind: standard cells, SRAM macros, hardened tiles
kinds = {
    "cells": (layout.layer(200, 0), 0x7fa7d0),
    "sram":  (layout.layer(201, 0), 0xe0a040),
    "tile":  (layout.layer(202, 0), 0x80c080),
    "die":   (layout.layer(203, 0), 0x000000),
}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("attn_tile"):
        kind = "tile"
    else:
        kind = "cells"
    width, height = sizes.get(name, (0.0, 0.0))
    outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    placed = outline.transformed(instance.trans)
    # A mirrored abstract has no shapes to anchor it, so its box is moved back
    # onto the DEF location, which is its lower-left corner
    if instance.trans.is_mirror() and instance.trans.angle == 0:
        placed.move(0, outline.height())
    top.shapes(kinds[kind][0]).insert(placed)
top.shapes(kinds["die"][0]).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier_levels = 1
for key, (layer_index, color) in kinds.items():
    info = layout.get_info(layer_index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = color
    node.frame_color = color if key != "die" else 0x000000
    node.dither_pattern = 0 if key in ("sram", "tile") else (1 if key == "die" else 0)
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.dbbox()
height = int(arguments.width * box.height() / max(box.width(), 1e-9))
view.save_image(arguments.png_file, arguments.width, height)
