# -----------------------------------------------------------------------------
# attn_tile_q6.toml : sign-off configuration of the q6 tile
# -----------------------------------------------------------------------------

# The tile of the six-row derivative, with spare islands as in revision 2.
# Its RTL and bench are the patched copies of build/q6 (make q6-sources).
include = "signoff/attn_tile_q6.limits.toml"
name    = "attn_tile-q6"
design  = "designs/attn_tile_q6.json"

[files]
synth = "build/attn_tile_q6/synth.v"
def   = "build/attn_tile_q6_base/final.def"
gds   = "build/attn_tile_q6_base/final.gds"

# The tile is tested where it stands, in the top's bench, which reads the
# SRAMs through their models.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["q6/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/attn_tile_q6.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile_q6.shift.sdc"]

# Port budgets: 45% of the period outside the tile, from band registers one
# wire hop away, as in the product; the derivation is in the constraints'
# README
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

# Clock gates and held outputs of the tile, judged from its own pins. The
# design's testbench runs the tile through the top, where a gate that
# pulses without work changes no output.
[[extra_bench]]
top      = "q6_tile_gating_tb"
files    = ["q6/tests/gating/q6_gate_watch.sv", "q6/tests/gating/q6_tile_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +reset_permille=8", "+seed=3 +idle_permille=200 +read_permille=50"]
