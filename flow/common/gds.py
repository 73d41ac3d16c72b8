# -----------------------------------------------------------------------------
# gds.py : merge a routed DEF with the cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: gds.py ROUTED.def OUT.gds")
def_file, gds_file = sys.argv[1:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
cell_layouts = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------

# The platform's technology gives the layer map, with pins on datatype 251
# and labels on 2. Its LEF paths are relative to the DEF's folder, which
# would drop the vias, so absolute paths replace them.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# Cells built from LEF are emptied and filled again from the kit's GDS,
# which is merged by cell name. Vias stay as the DEF reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_layouts:
    layout.read(os.path.join(platform, name))

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit(f"gds.py: {len(empty)} cells have no layout, such as {empty[0]}")

# Only the design's own cell may stand at the top.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds.py: wrote {gds_file} with {layout.cells()} cells")
