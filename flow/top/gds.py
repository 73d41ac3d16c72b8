# -----------------------------------------------------------------------------
# gds.py : merge the routed top with the tile and cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds.py ROUTED.def TILE.gds OUT.gds")
def_file, tile_gds, gds_file = sys.argv[1:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tile_design = os.environ.get("TILE_MODULE", "attn_tile")

# The SRAM masters that the routed design places
with open(def_file) as handle:
    def_text = handle.read()
sram_masters = [master for master in ("fakeram_256x128", "fakeram7_256x32", "fakeram_256x64")
                if f" {master} " in def_text]
tile_views = os.environ.get("TILE_VIEWS", f"build/{tile_design}/views")
lef_files = [
    os.path.join(platform, "lef/asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef/asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef/asap7sc7p5t_28_SL_1x_220121a.lef"),
] + [os.path.join(platform, f"lef/{master}.lef") for master in sram_masters] + [
    os.path.join(tile_views, f"{tile_design}.lef"),
]
cell_layouts = [
    os.path.join(platform, "gds/asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds/asap7sc7p5t_28_SL_220121a.gds"),
    tile_gds,
]

# The kit ships no layout for its SRAMs, so they stay empty black boxes.
black_boxes = set(sram_masters)

# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths are relative
# to the DEF's folder, which would drop the vias, so absolute paths replace
# them.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -----------------------------------------------------------------------------
# Cell and tile layouts
# -----------------------------------------------------------------------------

# Cells built from LEF are emptied and filled again from their GDS by name.
# The tile's GDS holds the kit's cells too, and a later copy of a cell
# replaces an earlier one, so no shape is drawn twice. Vias stay as the DEF
# reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in cell_layouts:
    layout.read(name, merge)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()
         and cell.name not in black_boxes]
if empty:
    sys.exit(f"gds.py: {len(empty)} cells have no layout, such as {empty[0]}")

# Only the design's own cell may stand at the top.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(gds_file)
print(f"gds.py: wrote {gds_file} with {layout.cells()} cells")
