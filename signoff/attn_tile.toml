# -----------------------------------------------------------------------------
# attn_tile.toml : sign-off configuration of the tile partition
# -----------------------------------------------------------------------------

include = "signoff/attn_tile.limits.toml"
design  = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth.v"
def   = "build/attn_tile/final.def"
gds   = "build/attn_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile.shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
