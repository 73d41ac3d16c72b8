# -----------------------------------------------------------------------------
# attn_tile.toml : sign-off configuration of the tile partition
# -----------------------------------------------------------------------------

include = "signoff/attn_tile.limits.toml"
design  = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth.v"
def   = "build/attn_tile/final.def"
gds   = "build/attn_tile/final.gds"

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
