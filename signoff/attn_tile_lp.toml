# -----------------------------------------------------------------------------
# attn_tile_lp.toml : sign-off configuration of the low-power tile
# -----------------------------------------------------------------------------

# The low-power base lays the tile out afresh from the released RTL at the
# product's period, in revision 2's outline and pins, with spare islands as
# in revision 2. Its function, constraints and bench are the released tile's.
include = "signoff/attn_tile.limits.toml"
name    = "attn_tile-lp"
design  = "designs/attn_tile.json"

[files]
synth = "build/attn_tile_lp/synth.v"
def   = "build/attn_tile_lp_base/final.def"
gds   = "build/attn_tile_lp_base/final.gds"

# Power at the workload, at least 5% below revision 2's 4.897 mW, set before
# the first run
[[goal]]
figure = "power_mw"
max    = 4.65

# A new implementation inside revision 2's outline, so only the outline,
# ports and pins are kept.
[frozen]
start  = "build/attn_tile_r2/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power base is a new implementation inside revision 2's outline"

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
