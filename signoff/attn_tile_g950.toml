# -----------------------------------------------------------------------------
# attn_tile_g950.toml : sign-off configuration of the tile in the 950 MHz grade
# -----------------------------------------------------------------------------

# The grade implements the tile of release 1.1 with core_clk at 1050 ps, in
# the released outline. Its design list (made by make g950-sources) takes
# the patched sources of release 1.1 for the bench, and every bench run
# +period_ns=1.05.
include = "signoff/attn_tile.limits.toml"
name    = "attn_tile-g950"
design  = "build/g950/attn_tile.json"

[files]
synth = "build/attn_tile_g950/synth.v"
def   = "build/attn_tile_g950/final.def"
gds   = "build/attn_tile_g950/final.gds"

# The grade's period, set before the first run
[[goal]]
figure = "period_ns"
max    = 1.050

# The grade is a drop-in for the released tile: its outline, ports and pins
# stay as released. Everything inside the outline is built anew, so no cell,
# net or wire is kept.
[frozen]
start  = "build/attn_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade is a new implementation inside the released outline"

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
sdc  = ["constraints/attn_tile_g950.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile_g950.shift.sdc"]

# Port budgets: 45% of the grade's period outside the tile (472.5 ps, 473 in
# the constraints), from band registers one wire hop away; the derivation is
# in the tile constraints
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.4725]
output_ns = [0.0, 0.4725]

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
