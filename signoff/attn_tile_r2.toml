# -----------------------------------------------------------------------------
# attn_tile_r2.toml : sign-off configuration of the revision 2 tile base
# -----------------------------------------------------------------------------

# The tile of release 1.0.1 with spare islands where fill stood. Its
# function, synthesis and bench are the released tile's.
include = "signoff/attn_tile.limits.toml"
name    = "attn_tile-r2"
design  = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth.v"
def   = "build/attn_tile_r2/final.def"
gds   = "build/attn_tile_r2/final.gds"

# Bounds set before the first run: 15 islands of 14 cells, and not one
# released cell moved, resized or removed
[[goal]]
figure = "cells_added"
max    = 210

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The base starts from the routed tile of release 1.0.1. Not kept:
#   netlist, logic  the spares and their tie nets are new cells and nets
#   base_layers     the spares stand where fill stood
# The spare flops are new cells with their clock pins on tie cells, so they
# join no tree; the clock_tree table counts every added flop and leaves
# them out by name.
[frozen]
start  = "build/attn_tile/final.def"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*_sdfh_*"]
reason = "spare cells are added in the space of fill, and their tie nets are routed around the released wires"

# The tile is tested where it stands, in the top's bench, which reads the
# SRAMs through their models.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]
[[mode]]
name = "func"
sdc  = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile.shift.sdc"]

# Port budgets: 45% of the period outside the tile, from band registers one
# wire hop away; the derivation is in the tile constraints
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.529]
output_ns = [0.0, 0.529]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "core_clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
