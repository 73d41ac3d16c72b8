# -----------------------------------------------------------------------------
# mushroom_attn_q6r3.toml : sign-off configuration of revision 3 on the q6 top
# -----------------------------------------------------------------------------

# Register map revision 3 made in metal alone on the routed q6
# top: spare flops and gates beside the register block are connected by new
# wiring, and only the changed nets are routed again. The limits are those
# of its base.
include = "signoff/mushroom_attn_q6.limits.toml"
name    = "mushroom_attn-q6r3"
design  = "build/q6r3/design.json"

[vars]
tile_views = "build/attn_tile_q6_base/signoff_views"

# The change's own netlist, written before routing, is the synthesized
# netlist here, as for an ECO whose patch is made in the database: against
# revision 3 synthesized afresh (build/mushroom_attn_q6r3/synth.v, another
# structure of the same function) the equivalence check leaves one of 9,901
# registers undecided (u_center.g_row[2].u_row.interpolation[8]), also with
# three times the time. The rtl check compares the routed netlist with the
# revision 3 RTL, and make r3-q6-equiv proves it.
[files]
synth = "build/mushroom_attn_q6r3/change.v"
def   = "build/mushroom_attn_q6r3/final.def"
gds   = "build/mushroom_attn_q6r3/final.gds"

# Goals set before the first run. No cell may be added, removed, moved or
# resized. The island plan (flow/r3) takes one island: the synchronizer's
# flops change the pin's net, two new nets and the clock leaf (4), their
# scan hops the link's net and the enable net (2), the access term two nets
# of its own or one with the reset net that it leaves, plus the reset term
# that it reads (3), ID bit 4 its two inputs and its read data net (3), and
# the island's two tie nets lose pins (2): 14 nets. Up to two spare buffers
# of another island for hold repair add 3 nets each, so the ceiling is 20.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

# The base's power goal stands.
[[goal]]
figure = "power_mw"
max    = 166.0

# The base layers (every cell, its place, and the fill), the clock tree but
# for the two spare flops that become its sinks, ports, pins, pin order and
# outline are kept.
[frozen]
start  = "build/mushroom_attn_q6_base/final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_02_sdfh_0", "spare_02_sdfh_1"]
reason = "a metal-only change rewires spare cells and reroutes only the changed nets; the two spare flops of the synchronizer join a leaf of the released tree"

# -----------------------------------------------------------------------------
# Faults of the change
# -----------------------------------------------------------------------------

# Each is planted in the patched copy of the RTL, and the bench must fail on
# it.
[[fault]]
patch = "tests/faults/q6r3_released_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/q6r3_access_unqualified.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Modes and scan
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mushroom_attn_q6.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mushroom_attn_q6.shift.sdc"]

# Scan ports carry no data in func mode; their chain ends keep the control
# budget on core_clk
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement, and the change stitches its two flops into a core chain"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["q6/macros/fakeram_256x64.v"]

# The q6 tile, through views written on its sign-off parasitics, one corner
# a session
[[macro]]
name = "attn_tile_q6"
lef  = "$tile_views/attn_tile_q6.lef"
gds  = "build/attn_tile_q6_base/final.gds"
lib  = { slow = "$tile_views/attn_tile_q6_SS.lib", typical = "$tile_views/attn_tile_q6_TT.lib", fast = "$tile_views/attn_tile_q6_FF.lib" }
report = "build/signoff/attn_tile-q6/report.json"

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# The cluster feeds the engine through bumps on the M9 straps, on a 43.2 um
# grid for each net: VDD on every fourth VDD strap from the first, VSS on
# every fourth VSS strap from the third, both in rows from y = 21.6 um. A
# bump's 16 um pad lands along its strap, so each bump is five points on
# the strap's center line, 4 um apart, one line a bump. The list is written
# from the top's grid by scripts/bump_sources.py (make q6-bumps).
[power]
sources.VDD = [
  ["M9", 7.16, 13.6], ["M9", 7.16, 17.6], ["M9", 7.16, 21.6], ["M9", 7.16, 25.6], ["M9", 7.16, 29.6],
  ["M9", 50.36, 13.6], ["M9", 50.36, 17.6], ["M9", 50.36, 21.6], ["M9", 50.36, 25.6], ["M9", 50.36, 29.6],
  ["M9", 93.56, 13.6], ["M9", 93.56, 17.6], ["M9", 93.56, 21.6], ["M9", 93.56, 25.6], ["M9", 93.56, 29.6],
  ["M9", 136.76, 13.6], ["M9", 136.76, 17.6], ["M9", 136.76, 21.6], ["M9", 136.76, 25.6], ["M9", 136.76, 29.6],
  ["M9", 179.96, 13.6], ["M9", 179.96, 17.6], ["M9", 179.96, 21.6], ["M9", 179.96, 25.6], ["M9", 179.96, 29.6],
  ["M9", 223.16, 13.6], ["M9", 223.16, 17.6], ["M9", 223.16, 21.6], ["M9", 223.16, 25.6], ["M9", 223.16, 29.6],
  ["M9", 266.36, 13.6], ["M9", 266.36, 17.6], ["M9", 266.36, 21.6], ["M9", 266.36, 25.6], ["M9", 266.36, 29.6],
  ["M9", 309.56, 13.6], ["M9", 309.56, 17.6], ["M9", 309.56, 21.6], ["M9", 309.56, 25.6], ["M9", 309.56, 29.6],
  ["M9", 7.16, 56.8], ["M9", 7.16, 60.8], ["M9", 7.16, 64.8], ["M9", 7.16, 68.8], ["M9", 7.16, 72.8],
  ["M9", 50.36, 56.8], ["M9", 50.36, 60.8], ["M9", 50.36, 64.8], ["M9", 50.36, 68.8], ["M9", 50.36, 72.8],
  ["M9", 93.56, 56.8], ["M9", 93.56, 60.8], ["M9", 93.56, 64.8], ["M9", 93.56, 68.8], ["M9", 93.56, 72.8],
  ["M9", 136.76, 56.8], ["M9", 136.76, 60.8], ["M9", 136.76, 64.8], ["M9", 136.76, 68.8], ["M9", 136.76, 72.8],
  ["M9", 179.96, 56.8], ["M9", 179.96, 60.8], ["M9", 179.96, 64.8], ["M9", 179.96, 68.8], ["M9", 179.96, 72.8],
  ["M9", 223.16, 56.8], ["M9", 223.16, 60.8], ["M9", 223.16, 64.8], ["M9", 223.16, 68.8], ["M9", 223.16, 72.8],
  ["M9", 266.36, 56.8], ["M9", 266.36, 60.8], ["M9", 266.36, 64.8], ["M9", 266.36, 68.8], ["M9", 266.36, 72.8],
  ["M9", 309.56, 56.8], ["M9", 309.56, 60.8], ["M9", 309.56, 64.8], ["M9", 309.56, 68.8], ["M9", 309.56, 72.8],
  ["M9", 7.16, 100.0], ["M9", 7.16, 104.0], ["M9", 7.16, 108.0], ["M9", 7.16, 112.0], ["M9", 7.16, 116.0],
  ["M9", 50.36, 100.0], ["M9", 50.36, 104.0], ["M9", 50.36, 108.0], ["M9", 50.36, 112.0], ["M9", 50.36, 116.0],
  ["M9", 93.56, 100.0], ["M9", 93.56, 104.0], ["M9", 93.56, 108.0], ["M9", 93.56, 112.0], ["M9", 93.56, 116.0],
  ["M9", 136.76, 100.0], ["M9", 136.76, 104.0], ["M9", 136.76, 108.0], ["M9", 136.76, 112.0], ["M9", 136.76, 116.0],
  ["M9", 179.96, 100.0], ["M9", 179.96, 104.0], ["M9", 179.96, 108.0], ["M9", 179.96, 112.0], ["M9", 179.96, 116.0],
  ["M9", 223.16, 100.0], ["M9", 223.16, 104.0], ["M9", 223.16, 108.0], ["M9", 223.16, 112.0], ["M9", 223.16, 116.0],
  ["M9", 266.36, 100.0], ["M9", 266.36, 104.0], ["M9", 266.36, 108.0], ["M9", 266.36, 112.0], ["M9", 266.36, 116.0],
  ["M9", 309.56, 100.0], ["M9", 309.56, 104.0], ["M9", 309.56, 108.0], ["M9", 309.56, 112.0], ["M9", 309.56, 116.0],
  ["M9", 7.16, 143.2], ["M9", 7.16, 147.2], ["M9", 7.16, 151.2], ["M9", 7.16, 155.2], ["M9", 7.16, 159.2],
  ["M9", 50.36, 143.2], ["M9", 50.36, 147.2], ["M9", 50.36, 151.2], ["M9", 50.36, 155.2], ["M9", 50.36, 159.2],
  ["M9", 93.56, 143.2], ["M9", 93.56, 147.2], ["M9", 93.56, 151.2], ["M9", 93.56, 155.2], ["M9", 93.56, 159.2],
  ["M9", 136.76, 143.2], ["M9", 136.76, 147.2], ["M9", 136.76, 151.2], ["M9", 136.76, 155.2], ["M9", 136.76, 159.2],
  ["M9", 179.96, 143.2], ["M9", 179.96, 147.2], ["M9", 179.96, 151.2], ["M9", 179.96, 155.2], ["M9", 179.96, 159.2],
  ["M9", 223.16, 143.2], ["M9", 223.16, 147.2], ["M9", 223.16, 151.2], ["M9", 223.16, 155.2], ["M9", 223.16, 159.2],
  ["M9", 266.36, 143.2], ["M9", 266.36, 147.2], ["M9", 266.36, 151.2], ["M9", 266.36, 155.2], ["M9", 266.36, 159.2],
  ["M9", 309.56, 143.2], ["M9", 309.56, 147.2], ["M9", 309.56, 151.2], ["M9", 309.56, 155.2], ["M9", 309.56, 159.2],
  ["M9", 7.16, 186.4], ["M9", 7.16, 190.4], ["M9", 7.16, 194.4], ["M9", 7.16, 198.4], ["M9", 7.16, 202.4],
  ["M9", 50.36, 186.4], ["M9", 50.36, 190.4], ["M9", 50.36, 194.4], ["M9", 50.36, 198.4], ["M9", 50.36, 202.4],
  ["M9", 93.56, 186.4], ["M9", 93.56, 190.4], ["M9", 93.56, 194.4], ["M9", 93.56, 198.4], ["M9", 93.56, 202.4],
  ["M9", 136.76, 186.4], ["M9", 136.76, 190.4], ["M9", 136.76, 194.4], ["M9", 136.76, 198.4], ["M9", 136.76, 202.4],
  ["M9", 179.96, 186.4], ["M9", 179.96, 190.4], ["M9", 179.96, 194.4], ["M9", 179.96, 198.4], ["M9", 179.96, 202.4],
  ["M9", 223.16, 186.4], ["M9", 223.16, 190.4], ["M9", 223.16, 194.4], ["M9", 223.16, 198.4], ["M9", 223.16, 202.4],
  ["M9", 266.36, 186.4], ["M9", 266.36, 190.4], ["M9", 266.36, 194.4], ["M9", 266.36, 198.4], ["M9", 266.36, 202.4],
  ["M9", 309.56, 186.4], ["M9", 309.56, 190.4], ["M9", 309.56, 194.4], ["M9", 309.56, 198.4], ["M9", 309.56, 202.4],
  ["M9", 7.16, 229.6], ["M9", 7.16, 233.6], ["M9", 7.16, 237.6], ["M9", 7.16, 241.6], ["M9", 7.16, 245.6],
  ["M9", 50.36, 229.6], ["M9", 50.36, 233.6], ["M9", 50.36, 237.6], ["M9", 50.36, 241.6], ["M9", 50.36, 245.6],
  ["M9", 93.56, 229.6], ["M9", 93.56, 233.6], ["M9", 93.56, 237.6], ["M9", 93.56, 241.6], ["M9", 93.56, 245.6],
  ["M9", 136.76, 229.6], ["M9", 136.76, 233.6], ["M9", 136.76, 237.6], ["M9", 136.76, 241.6], ["M9", 136.76, 245.6],
  ["M9", 179.96, 229.6], ["M9", 179.96, 233.6], ["M9", 179.96, 237.6], ["M9", 179.96, 241.6], ["M9", 179.96, 245.6],
  ["M9", 223.16, 229.6], ["M9", 223.16, 233.6], ["M9", 223.16, 237.6], ["M9", 223.16, 241.6], ["M9", 223.16, 245.6],
  ["M9", 266.36, 229.6], ["M9", 266.36, 233.6], ["M9", 266.36, 237.6], ["M9", 266.36, 241.6], ["M9", 266.36, 245.6],
  ["M9", 309.56, 229.6], ["M9", 309.56, 233.6], ["M9", 309.56, 237.6], ["M9", 309.56, 241.6], ["M9", 309.56, 245.6],
  ["M9", 7.16, 272.8], ["M9", 7.16, 276.8], ["M9", 7.16, 280.8], ["M9", 7.16, 284.8], ["M9", 7.16, 288.8],
  ["M9", 50.36, 272.8], ["M9", 50.36, 276.8], ["M9", 50.36, 280.8], ["M9", 50.36, 284.8], ["M9", 50.36, 288.8],
  ["M9", 93.56, 272.8], ["M9", 93.56, 276.8], ["M9", 93.56, 280.8], ["M9", 93.56, 284.8], ["M9", 93.56, 288.8],
  ["M9", 136.76, 272.8], ["M9", 136.76, 276.8], ["M9", 136.76, 280.8], ["M9", 136.76, 284.8], ["M9", 136.76, 288.8],
  ["M9", 179.96, 272.8], ["M9", 179.96, 276.8], ["M9", 179.96, 280.8], ["M9", 179.96, 284.8], ["M9", 179.96, 288.8],
  ["M9", 223.16, 272.8], ["M9", 223.16, 276.8], ["M9", 223.16, 280.8], ["M9", 223.16, 284.8], ["M9", 223.16, 288.8],
  ["M9", 266.36, 272.8], ["M9", 266.36, 276.8], ["M9", 266.36, 280.8], ["M9", 266.36, 284.8], ["M9", 266.36, 288.8],
  ["M9", 309.56, 272.8], ["M9", 309.56, 276.8], ["M9", 309.56, 280.8], ["M9", 309.56, 284.8], ["M9", 309.56, 288.8],
  ["M9", 7.16, 316.0], ["M9", 7.16, 320.0], ["M9", 7.16, 324.0], ["M9", 7.16, 328.0], ["M9", 7.16, 332.0],
  ["M9", 50.36, 316.0], ["M9", 50.36, 320.0], ["M9", 50.36, 324.0], ["M9", 50.36, 328.0], ["M9", 50.36, 332.0],
  ["M9", 93.56, 316.0], ["M9", 93.56, 320.0], ["M9", 93.56, 324.0], ["M9", 93.56, 328.0], ["M9", 93.56, 332.0],
  ["M9", 136.76, 316.0], ["M9", 136.76, 320.0], ["M9", 136.76, 324.0], ["M9", 136.76, 328.0], ["M9", 136.76, 332.0],
  ["M9", 179.96, 316.0], ["M9", 179.96, 320.0], ["M9", 179.96, 324.0], ["M9", 179.96, 328.0], ["M9", 179.96, 332.0],
  ["M9", 223.16, 316.0], ["M9", 223.16, 320.0], ["M9", 223.16, 324.0], ["M9", 223.16, 328.0], ["M9", 223.16, 332.0],
  ["M9", 266.36, 316.0], ["M9", 266.36, 320.0], ["M9", 266.36, 324.0], ["M9", 266.36, 328.0], ["M9", 266.36, 332.0],
  ["M9", 309.56, 316.0], ["M9", 309.56, 320.0], ["M9", 309.56, 324.0], ["M9", 309.56, 328.0], ["M9", 309.56, 332.0],
]
sources.VSS = [
  ["M9", 25.76, 13.6], ["M9", 25.76, 17.6], ["M9", 25.76, 21.6], ["M9", 25.76, 25.6], ["M9", 25.76, 29.6],
  ["M9", 68.96, 13.6], ["M9", 68.96, 17.6], ["M9", 68.96, 21.6], ["M9", 68.96, 25.6], ["M9", 68.96, 29.6],
  ["M9", 112.16, 13.6], ["M9", 112.16, 17.6], ["M9", 112.16, 21.6], ["M9", 112.16, 25.6], ["M9", 112.16, 29.6],
  ["M9", 155.36, 13.6], ["M9", 155.36, 17.6], ["M9", 155.36, 21.6], ["M9", 155.36, 25.6], ["M9", 155.36, 29.6],
  ["M9", 198.56, 13.6], ["M9", 198.56, 17.6], ["M9", 198.56, 21.6], ["M9", 198.56, 25.6], ["M9", 198.56, 29.6],
  ["M9", 241.76, 13.6], ["M9", 241.76, 17.6], ["M9", 241.76, 21.6], ["M9", 241.76, 25.6], ["M9", 241.76, 29.6],
  ["M9", 284.96, 13.6], ["M9", 284.96, 17.6], ["M9", 284.96, 21.6], ["M9", 284.96, 25.6], ["M9", 284.96, 29.6],
  ["M9", 328.16, 13.6], ["M9", 328.16, 17.6], ["M9", 328.16, 21.6], ["M9", 328.16, 25.6], ["M9", 328.16, 29.6],
  ["M9", 25.76, 56.8], ["M9", 25.76, 60.8], ["M9", 25.76, 64.8], ["M9", 25.76, 68.8], ["M9", 25.76, 72.8],
  ["M9", 68.96, 56.8], ["M9", 68.96, 60.8], ["M9", 68.96, 64.8], ["M9", 68.96, 68.8], ["M9", 68.96, 72.8],
  ["M9", 112.16, 56.8], ["M9", 112.16, 60.8], ["M9", 112.16, 64.8], ["M9", 112.16, 68.8], ["M9", 112.16, 72.8],
  ["M9", 155.36, 56.8], ["M9", 155.36, 60.8], ["M9", 155.36, 64.8], ["M9", 155.36, 68.8], ["M9", 155.36, 72.8],
  ["M9", 198.56, 56.8], ["M9", 198.56, 60.8], ["M9", 198.56, 64.8], ["M9", 198.56, 68.8], ["M9", 198.56, 72.8],
  ["M9", 241.76, 56.8], ["M9", 241.76, 60.8], ["M9", 241.76, 64.8], ["M9", 241.76, 68.8], ["M9", 241.76, 72.8],
  ["M9", 284.96, 56.8], ["M9", 284.96, 60.8], ["M9", 284.96, 64.8], ["M9", 284.96, 68.8], ["M9", 284.96, 72.8],
  ["M9", 328.16, 56.8], ["M9", 328.16, 60.8], ["M9", 328.16, 64.8], ["M9", 328.16, 68.8], ["M9", 328.16, 72.8],
  ["M9", 25.76, 100.0], ["M9", 25.76, 104.0], ["M9", 25.76, 108.0], ["M9", 25.76, 112.0], ["M9", 25.76, 116.0],
  ["M9", 68.96, 100.0], ["M9", 68.96, 104.0], ["M9", 68.96, 108.0], ["M9", 68.96, 112.0], ["M9", 68.96, 116.0],
  ["M9", 112.16, 100.0], ["M9", 112.16, 104.0], ["M9", 112.16, 108.0], ["M9", 112.16, 112.0], ["M9", 112.16, 116.0],
  ["M9", 155.36, 100.0], ["M9", 155.36, 104.0], ["M9", 155.36, 108.0], ["M9", 155.36, 112.0], ["M9", 155.36, 116.0],
  ["M9", 198.56, 100.0], ["M9", 198.56, 104.0], ["M9", 198.56, 108.0], ["M9", 198.56, 112.0], ["M9", 198.56, 116.0],
  ["M9", 241.76, 100.0], ["M9", 241.76, 104.0], ["M9", 241.76, 108.0], ["M9", 241.76, 112.0], ["M9", 241.76, 116.0],
  ["M9", 284.96, 100.0], ["M9", 284.96, 104.0], ["M9", 284.96, 108.0], ["M9", 284.96, 112.0], ["M9", 284.96, 116.0],
  ["M9", 328.16, 100.0], ["M9", 328.16, 104.0], ["M9", 328.16, 108.0], ["M9", 328.16, 112.0], ["M9", 328.16, 116.0],
  ["M9", 25.76, 143.2], ["M9", 25.76, 147.2], ["M9", 25.76, 151.2], ["M9", 25.76, 155.2], ["M9", 25.76, 159.2],
  ["M9", 68.96, 143.2], ["M9", 68.96, 147.2], ["M9", 68.96, 151.2], ["M9", 68.96, 155.2], ["M9", 68.96, 159.2],
  ["M9", 112.16, 143.2], ["M9", 112.16, 147.2], ["M9", 112.16, 151.2], ["M9", 112.16, 155.2], ["M9", 112.16, 159.2],
  ["M9", 155.36, 143.2], ["M9", 155.36, 147.2], ["M9", 155.36, 151.2], ["M9", 155.36, 155.2], ["M9", 155.36, 159.2],
  ["M9", 198.56, 143.2], ["M9", 198.56, 147.2], ["M9", 198.56, 151.2], ["M9", 198.56, 155.2], ["M9", 198.56, 159.2],
  ["M9", 241.76, 143.2], ["M9", 241.76, 147.2], ["M9", 241.76, 151.2], ["M9", 241.76, 155.2], ["M9", 241.76, 159.2],
  ["M9", 284.96, 143.2], ["M9", 284.96, 147.2], ["M9", 284.96, 151.2], ["M9", 284.96, 155.2], ["M9", 284.96, 159.2],
  ["M9", 328.16, 143.2], ["M9", 328.16, 147.2], ["M9", 328.16, 151.2], ["M9", 328.16, 155.2], ["M9", 328.16, 159.2],
  ["M9", 25.76, 186.4], ["M9", 25.76, 190.4], ["M9", 25.76, 194.4], ["M9", 25.76, 198.4], ["M9", 25.76, 202.4],
  ["M9", 68.96, 186.4], ["M9", 68.96, 190.4], ["M9", 68.96, 194.4], ["M9", 68.96, 198.4], ["M9", 68.96, 202.4],
  ["M9", 112.16, 186.4], ["M9", 112.16, 190.4], ["M9", 112.16, 194.4], ["M9", 112.16, 198.4], ["M9", 112.16, 202.4],
  ["M9", 155.36, 186.4], ["M9", 155.36, 190.4], ["M9", 155.36, 194.4], ["M9", 155.36, 198.4], ["M9", 155.36, 202.4],
  ["M9", 198.56, 186.4], ["M9", 198.56, 190.4], ["M9", 198.56, 194.4], ["M9", 198.56, 198.4], ["M9", 198.56, 202.4],
  ["M9", 241.76, 186.4], ["M9", 241.76, 190.4], ["M9", 241.76, 194.4], ["M9", 241.76, 198.4], ["M9", 241.76, 202.4],
  ["M9", 284.96, 186.4], ["M9", 284.96, 190.4], ["M9", 284.96, 194.4], ["M9", 284.96, 198.4], ["M9", 284.96, 202.4],
  ["M9", 328.16, 186.4], ["M9", 328.16, 190.4], ["M9", 328.16, 194.4], ["M9", 328.16, 198.4], ["M9", 328.16, 202.4],
  ["M9", 25.76, 229.6], ["M9", 25.76, 233.6], ["M9", 25.76, 237.6], ["M9", 25.76, 241.6], ["M9", 25.76, 245.6],
  ["M9", 68.96, 229.6], ["M9", 68.96, 233.6], ["M9", 68.96, 237.6], ["M9", 68.96, 241.6], ["M9", 68.96, 245.6],
  ["M9", 112.16, 229.6], ["M9", 112.16, 233.6], ["M9", 112.16, 237.6], ["M9", 112.16, 241.6], ["M9", 112.16, 245.6],
  ["M9", 155.36, 229.6], ["M9", 155.36, 233.6], ["M9", 155.36, 237.6], ["M9", 155.36, 241.6], ["M9", 155.36, 245.6],
  ["M9", 198.56, 229.6], ["M9", 198.56, 233.6], ["M9", 198.56, 237.6], ["M9", 198.56, 241.6], ["M9", 198.56, 245.6],
  ["M9", 241.76, 229.6], ["M9", 241.76, 233.6], ["M9", 241.76, 237.6], ["M9", 241.76, 241.6], ["M9", 241.76, 245.6],
  ["M9", 284.96, 229.6], ["M9", 284.96, 233.6], ["M9", 284.96, 237.6], ["M9", 284.96, 241.6], ["M9", 284.96, 245.6],
  ["M9", 328.16, 229.6], ["M9", 328.16, 233.6], ["M9", 328.16, 237.6], ["M9", 328.16, 241.6], ["M9", 328.16, 245.6],
  ["M9", 25.76, 272.8], ["M9", 25.76, 276.8], ["M9", 25.76, 280.8], ["M9", 25.76, 284.8], ["M9", 25.76, 288.8],
  ["M9", 68.96, 272.8], ["M9", 68.96, 276.8], ["M9", 68.96, 280.8], ["M9", 68.96, 284.8], ["M9", 68.96, 288.8],
  ["M9", 112.16, 272.8], ["M9", 112.16, 276.8], ["M9", 112.16, 280.8], ["M9", 112.16, 284.8], ["M9", 112.16, 288.8],
  ["M9", 155.36, 272.8], ["M9", 155.36, 276.8], ["M9", 155.36, 280.8], ["M9", 155.36, 284.8], ["M9", 155.36, 288.8],
  ["M9", 198.56, 272.8], ["M9", 198.56, 276.8], ["M9", 198.56, 280.8], ["M9", 198.56, 284.8], ["M9", 198.56, 288.8],
  ["M9", 241.76, 272.8], ["M9", 241.76, 276.8], ["M9", 241.76, 280.8], ["M9", 241.76, 284.8], ["M9", 241.76, 288.8],
  ["M9", 284.96, 272.8], ["M9", 284.96, 276.8], ["M9", 284.96, 280.8], ["M9", 284.96, 284.8], ["M9", 284.96, 288.8],
  ["M9", 328.16, 272.8], ["M9", 328.16, 276.8], ["M9", 328.16, 280.8], ["M9", 328.16, 284.8], ["M9", 328.16, 288.8],
  ["M9", 25.76, 316.0], ["M9", 25.76, 320.0], ["M9", 25.76, 324.0], ["M9", 25.76, 328.0], ["M9", 25.76, 332.0],
  ["M9", 68.96, 316.0], ["M9", 68.96, 320.0], ["M9", 68.96, 324.0], ["M9", 68.96, 328.0], ["M9", 68.96, 332.0],
  ["M9", 112.16, 316.0], ["M9", 112.16, 320.0], ["M9", 112.16, 324.0], ["M9", 112.16, 328.0], ["M9", 112.16, 332.0],
  ["M9", 155.36, 316.0], ["M9", 155.36, 320.0], ["M9", 155.36, 324.0], ["M9", 155.36, 328.0], ["M9", 155.36, 332.0],
  ["M9", 198.56, 316.0], ["M9", 198.56, 320.0], ["M9", 198.56, 324.0], ["M9", 198.56, 328.0], ["M9", 198.56, 332.0],
  ["M9", 241.76, 316.0], ["M9", 241.76, 320.0], ["M9", 241.76, 324.0], ["M9", 241.76, 328.0], ["M9", 241.76, 332.0],
  ["M9", 284.96, 316.0], ["M9", 284.96, 320.0], ["M9", 284.96, 324.0], ["M9", 284.96, 328.0], ["M9", 284.96, 332.0],
  ["M9", 328.16, 316.0], ["M9", 328.16, 320.0], ["M9", 328.16, 324.0], ["M9", 328.16, 328.0], ["M9", 328.16, 332.0],
]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin reaches only first stages of two-stage synchronizers: core_rst_n that of its own domain, cfg_rst_n that of its own domain and, from revision 3, u_regs.u_cfg_pin_sync in core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cfg.cfg_req"]
reason = "request level of the cfg side, taken into core_clk by the two-stage synchronizer u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack"]
reason = "acknowledge level of the core side, taken into cfg_clk by the two-stage synchronizer u_reg_cfg.u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cfg.cfg_write", "u_reg_cfg.cfg_addr", "u_reg_cfg.cfg_wdata"]
reason = "held by the cfg side from the request until the acknowledge, and read in core_clk only in an access, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "held by the core side while the acknowledge is high, and captured in cfg_clk only once the synchronized acknowledge has arrived"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned, so address bits 1:0 are never read"

# -----------------------------------------------------------------------------
# Registers moved by synthesis
# -----------------------------------------------------------------------------

[[retimed]]
registers = ["u_norm.u_divide.*"]
reason    = "synthesis restructures the divider's sticky and result stages, so some of its registers have no one-to-one twin in the RTL; the placed netlist is proved equal to the RTL with registers free by the project's equivalence check (make equiv-top)"
