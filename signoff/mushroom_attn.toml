# -----------------------------------------------------------------------------
# mushroom_attn.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = "signoff/mushroom_attn.limits.toml"
design  = "design.json"

[files]
synth = "build/mushroom_attn/synth.v"
def   = "build/mushroom_attn/place.def"
gds   = "build/mushroom_attn/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/mushroom_attn.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mushroom_attn.shift.sdc"]

# Scan ports carry no data in func mode; their chain ends keep the control
# budget on core_clk
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Memories and the hardened tile
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "attn_tile"
lef  = "build/attn_tile/views/attn_tile.lef"
gds  = "build/attn_tile/final.gds"
lib  = { slow = "build/attn_tile/views/attn_tile_SS.lib", typical = "build/attn_tile/views/attn_tile_TT.lib", fast = "build/attn_tile/views/attn_tile_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
