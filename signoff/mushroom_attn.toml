# -----------------------------------------------------------------------------
# mushroom_attn.toml : sign-off configuration of the top level
# -----------------------------------------------------------------------------

# Register map revision 0 with the cfg pin guard (make guard-sources writes
# its design list).

include = "signoff/mushroom_attn.limits.toml"
design  = "build/rev0g/design.json"

[files]
synth = "build/mushroom_attn/synth.v"
def   = "build/mushroom_attn/final.def"
gds   = "build/mushroom_attn/final.gds"

# Laid out afresh with the guard, in the die and with the pins of the
# released block: the floorplan of revision 0 without the guard, made again
# from its RTL (make pin-plan).
[frozen]
start  = "build/mushroom_attn_pins/floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the top is a new implementation with the guard that keeps the released die and pins"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each is planted in the patched copy of the RTL, and the testbench must fail
# on it.
[[fault]]
patch = "tests/faults/rev0g_released_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rev0g_access_unqualified.patch"
fails = "bench"

# The testbench of the top runs only the design list's runs, so the reset
# test of ERRORS is called as a test of its own.
[[fault]]
patch   = "tests/faults/error_kv_reset.patch"
command = "make reset-errors"
says    = "BENCH FAIL kv"

# -----------------------------------------------------------------------------
# Core reset and ERRORS
# -----------------------------------------------------------------------------

# Each protocol error raised just before a minimum-length core reset, at every
# cycle of its way to ERRORS, and ERRORS read after the reset
[[extra_bench]]
top      = "reset_errors_tb"
files    = ["tests/reset_errors/reset_errors_tb.sv"]
plusargs = ["+case=tag", "+case=kv", "+case=q", "+case=codes", "+case=bias", "+case=start", "+case=nan"]

# -----------------------------------------------------------------------------
# Modes and scan
# -----------------------------------------------------------------------------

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
report = "build/signoff/attn_tile/report.json"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Supply feed points
# -----------------------------------------------------------------------------

# The cluster feeds the engine through bumps on the M9 straps, on a 43.2 um
# grid for each net: VDD on every second VDD strap from x = 6.76 um, VSS on
# every second VSS strap from x = 25.76 um, both in rows from y = 21.6 um.
# A bump's 16 um pad lands along its strap, so each bump is five points on
# the strap's center line, 4 um apart, one line a bump.
[power]
sources.VDD = [
  ["M9", 6.76, 13.6], ["M9", 6.76, 17.6], ["M9", 6.76, 21.6], ["M9", 6.76, 25.6], ["M9", 6.76, 29.6],
  ["M9", 49.96, 13.6], ["M9", 49.96, 17.6], ["M9", 49.96, 21.6], ["M9", 49.96, 25.6], ["M9", 49.96, 29.6],
  ["M9", 93.16, 13.6], ["M9", 93.16, 17.6], ["M9", 93.16, 21.6], ["M9", 93.16, 25.6], ["M9", 93.16, 29.6],
  ["M9", 136.36, 13.6], ["M9", 136.36, 17.6], ["M9", 136.36, 21.6], ["M9", 136.36, 25.6], ["M9", 136.36, 29.6],
  ["M9", 179.56, 13.6], ["M9", 179.56, 17.6], ["M9", 179.56, 21.6], ["M9", 179.56, 25.6], ["M9", 179.56, 29.6],
  ["M9", 222.76, 13.6], ["M9", 222.76, 17.6], ["M9", 222.76, 21.6], ["M9", 222.76, 25.6], ["M9", 222.76, 29.6],
  ["M9", 265.96, 13.6], ["M9", 265.96, 17.6], ["M9", 265.96, 21.6], ["M9", 265.96, 25.6], ["M9", 265.96, 29.6],
  ["M9", 6.76, 56.8], ["M9", 6.76, 60.8], ["M9", 6.76, 64.8], ["M9", 6.76, 68.8], ["M9", 6.76, 72.8],
  ["M9", 49.96, 56.8], ["M9", 49.96, 60.8], ["M9", 49.96, 64.8], ["M9", 49.96, 68.8], ["M9", 49.96, 72.8],
  ["M9", 93.16, 56.8], ["M9", 93.16, 60.8], ["M9", 93.16, 64.8], ["M9", 93.16, 68.8], ["M9", 93.16, 72.8],
  ["M9", 136.36, 56.8], ["M9", 136.36, 60.8], ["M9", 136.36, 64.8], ["M9", 136.36, 68.8], ["M9", 136.36, 72.8],
  ["M9", 179.56, 56.8], ["M9", 179.56, 60.8], ["M9", 179.56, 64.8], ["M9", 179.56, 68.8], ["M9", 179.56, 72.8],
  ["M9", 222.76, 56.8], ["M9", 222.76, 60.8], ["M9", 222.76, 64.8], ["M9", 222.76, 68.8], ["M9", 222.76, 72.8],
  ["M9", 265.96, 56.8], ["M9", 265.96, 60.8], ["M9", 265.96, 64.8], ["M9", 265.96, 68.8], ["M9", 265.96, 72.8],
  ["M9", 6.76, 100.0], ["M9", 6.76, 104.0], ["M9", 6.76, 108.0], ["M9", 6.76, 112.0], ["M9", 6.76, 116.0],
  ["M9", 49.96, 100.0], ["M9", 49.96, 104.0], ["M9", 49.96, 108.0], ["M9", 49.96, 112.0], ["M9", 49.96, 116.0],
  ["M9", 93.16, 100.0], ["M9", 93.16, 104.0], ["M9", 93.16, 108.0], ["M9", 93.16, 112.0], ["M9", 93.16, 116.0],
  ["M9", 136.36, 100.0], ["M9", 136.36, 104.0], ["M9", 136.36, 108.0], ["M9", 136.36, 112.0], ["M9", 136.36, 116.0],
  ["M9", 179.56, 100.0], ["M9", 179.56, 104.0], ["M9", 179.56, 108.0], ["M9", 179.56, 112.0], ["M9", 179.56, 116.0],
  ["M9", 222.76, 100.0], ["M9", 222.76, 104.0], ["M9", 222.76, 108.0], ["M9", 222.76, 112.0], ["M9", 222.76, 116.0],
  ["M9", 265.96, 100.0], ["M9", 265.96, 104.0], ["M9", 265.96, 108.0], ["M9", 265.96, 112.0], ["M9", 265.96, 116.0],
  ["M9", 6.76, 143.2], ["M9", 6.76, 147.2], ["M9", 6.76, 151.2], ["M9", 6.76, 155.2], ["M9", 6.76, 159.2],
  ["M9", 49.96, 143.2], ["M9", 49.96, 147.2], ["M9", 49.96, 151.2], ["M9", 49.96, 155.2], ["M9", 49.96, 159.2],
  ["M9", 93.16, 143.2], ["M9", 93.16, 147.2], ["M9", 93.16, 151.2], ["M9", 93.16, 155.2], ["M9", 93.16, 159.2],
  ["M9", 136.36, 143.2], ["M9", 136.36, 147.2], ["M9", 136.36, 151.2], ["M9", 136.36, 155.2], ["M9", 136.36, 159.2],
  ["M9", 179.56, 143.2], ["M9", 179.56, 147.2], ["M9", 179.56, 151.2], ["M9", 179.56, 155.2], ["M9", 179.56, 159.2],
  ["M9", 222.76, 143.2], ["M9", 222.76, 147.2], ["M9", 222.76, 151.2], ["M9", 222.76, 155.2], ["M9", 222.76, 159.2],
  ["M9", 265.96, 143.2], ["M9", 265.96, 147.2], ["M9", 265.96, 151.2], ["M9", 265.96, 155.2], ["M9", 265.96, 159.2],
  ["M9", 6.76, 186.4], ["M9", 6.76, 190.4], ["M9", 6.76, 194.4], ["M9", 6.76, 198.4], ["M9", 6.76, 202.4],
  ["M9", 49.96, 186.4], ["M9", 49.96, 190.4], ["M9", 49.96, 194.4], ["M9", 49.96, 198.4], ["M9", 49.96, 202.4],
  ["M9", 93.16, 186.4], ["M9", 93.16, 190.4], ["M9", 93.16, 194.4], ["M9", 93.16, 198.4], ["M9", 93.16, 202.4],
  ["M9", 136.36, 186.4], ["M9", 136.36, 190.4], ["M9", 136.36, 194.4], ["M9", 136.36, 198.4], ["M9", 136.36, 202.4],
  ["M9", 179.56, 186.4], ["M9", 179.56, 190.4], ["M9", 179.56, 194.4], ["M9", 179.56, 198.4], ["M9", 179.56, 202.4],
  ["M9", 222.76, 186.4], ["M9", 222.76, 190.4], ["M9", 222.76, 194.4], ["M9", 222.76, 198.4], ["M9", 222.76, 202.4],
  ["M9", 265.96, 186.4], ["M9", 265.96, 190.4], ["M9", 265.96, 194.4], ["M9", 265.96, 198.4], ["M9", 265.96, 202.4],
  ["M9", 6.76, 229.6], ["M9", 6.76, 233.6], ["M9", 6.76, 237.6], ["M9", 6.76, 241.6], ["M9", 6.76, 245.6],
  ["M9", 49.96, 229.6], ["M9", 49.96, 233.6], ["M9", 49.96, 237.6], ["M9", 49.96, 241.6], ["M9", 49.96, 245.6],
  ["M9", 93.16, 229.6], ["M9", 93.16, 233.6], ["M9", 93.16, 237.6], ["M9", 93.16, 241.6], ["M9", 93.16, 245.6],
  ["M9", 136.36, 229.6], ["M9", 136.36, 233.6], ["M9", 136.36, 237.6], ["M9", 136.36, 241.6], ["M9", 136.36, 245.6],
  ["M9", 179.56, 229.6], ["M9", 179.56, 233.6], ["M9", 179.56, 237.6], ["M9", 179.56, 241.6], ["M9", 179.56, 245.6],
  ["M9", 222.76, 229.6], ["M9", 222.76, 233.6], ["M9", 222.76, 237.6], ["M9", 222.76, 241.6], ["M9", 222.76, 245.6],
  ["M9", 265.96, 229.6], ["M9", 265.96, 233.6], ["M9", 265.96, 237.6], ["M9", 265.96, 241.6], ["M9", 265.96, 245.6],
  ["M9", 6.76, 272.8], ["M9", 6.76, 276.8], ["M9", 6.76, 280.8], ["M9", 6.76, 284.8], ["M9", 6.76, 288.8],
  ["M9", 49.96, 272.8], ["M9", 49.96, 276.8], ["M9", 49.96, 280.8], ["M9", 49.96, 284.8], ["M9", 49.96, 288.8],
  ["M9", 93.16, 272.8], ["M9", 93.16, 276.8], ["M9", 93.16, 280.8], ["M9", 93.16, 284.8], ["M9", 93.16, 288.8],
  ["M9", 136.36, 272.8], ["M9", 136.36, 276.8], ["M9", 136.36, 280.8], ["M9", 136.36, 284.8], ["M9", 136.36, 288.8],
  ["M9", 179.56, 272.8], ["M9", 179.56, 276.8], ["M9", 179.56, 280.8], ["M9", 179.56, 284.8], ["M9", 179.56, 288.8],
  ["M9", 222.76, 272.8], ["M9", 222.76, 276.8], ["M9", 222.76, 280.8], ["M9", 222.76, 284.8], ["M9", 222.76, 288.8],
  ["M9", 265.96, 272.8], ["M9", 265.96, 276.8], ["M9", 265.96, 280.8], ["M9", 265.96, 284.8], ["M9", 265.96, 288.8],
]
sources.VSS = [
  ["M9", 25.76, 13.6], ["M9", 25.76, 17.6], ["M9", 25.76, 21.6], ["M9", 25.76, 25.6], ["M9", 25.76, 29.6],
  ["M9", 68.96, 13.6], ["M9", 68.96, 17.6], ["M9", 68.96, 21.6], ["M9", 68.96, 25.6], ["M9", 68.96, 29.6],
  ["M9", 112.16, 13.6], ["M9", 112.16, 17.6], ["M9", 112.16, 21.6], ["M9", 112.16, 25.6], ["M9", 112.16, 29.6],
  ["M9", 155.36, 13.6], ["M9", 155.36, 17.6], ["M9", 155.36, 21.6], ["M9", 155.36, 25.6], ["M9", 155.36, 29.6],
  ["M9", 198.56, 13.6], ["M9", 198.56, 17.6], ["M9", 198.56, 21.6], ["M9", 198.56, 25.6], ["M9", 198.56, 29.6],
  ["M9", 241.76, 13.6], ["M9", 241.76, 17.6], ["M9", 241.76, 21.6], ["M9", 241.76, 25.6], ["M9", 241.76, 29.6],
  ["M9", 25.76, 56.8], ["M9", 25.76, 60.8], ["M9", 25.76, 64.8], ["M9", 25.76, 68.8], ["M9", 25.76, 72.8],
  ["M9", 68.96, 56.8], ["M9", 68.96, 60.8], ["M9", 68.96, 64.8], ["M9", 68.96, 68.8], ["M9", 68.96, 72.8],
  ["M9", 112.16, 56.8], ["M9", 112.16, 60.8], ["M9", 112.16, 64.8], ["M9", 112.16, 68.8], ["M9", 112.16, 72.8],
  ["M9", 155.36, 56.8], ["M9", 155.36, 60.8], ["M9", 155.36, 64.8], ["M9", 155.36, 68.8], ["M9", 155.36, 72.8],
  ["M9", 198.56, 56.8], ["M9", 198.56, 60.8], ["M9", 198.56, 64.8], ["M9", 198.56, 68.8], ["M9", 198.56, 72.8],
  ["M9", 241.76, 56.8], ["M9", 241.76, 60.8], ["M9", 241.76, 64.8], ["M9", 241.76, 68.8], ["M9", 241.76, 72.8],
  ["M9", 25.76, 100.0], ["M9", 25.76, 104.0], ["M9", 25.76, 108.0], ["M9", 25.76, 112.0], ["M9", 25.76, 116.0],
  ["M9", 68.96, 100.0], ["M9", 68.96, 104.0], ["M9", 68.96, 108.0], ["M9", 68.96, 112.0], ["M9", 68.96, 116.0],
  ["M9", 112.16, 100.0], ["M9", 112.16, 104.0], ["M9", 112.16, 108.0], ["M9", 112.16, 112.0], ["M9", 112.16, 116.0],
  ["M9", 155.36, 100.0], ["M9", 155.36, 104.0], ["M9", 155.36, 108.0], ["M9", 155.36, 112.0], ["M9", 155.36, 116.0],
  ["M9", 198.56, 100.0], ["M9", 198.56, 104.0], ["M9", 198.56, 108.0], ["M9", 198.56, 112.0], ["M9", 198.56, 116.0],
  ["M9", 241.76, 100.0], ["M9", 241.76, 104.0], ["M9", 241.76, 108.0], ["M9", 241.76, 112.0], ["M9", 241.76, 116.0],
  ["M9", 25.76, 143.2], ["M9", 25.76, 147.2], ["M9", 25.76, 151.2], ["M9", 25.76, 155.2], ["M9", 25.76, 159.2],
  ["M9", 68.96, 143.2], ["M9", 68.96, 147.2], ["M9", 68.96, 151.2], ["M9", 68.96, 155.2], ["M9", 68.96, 159.2],
  ["M9", 112.16, 143.2], ["M9", 112.16, 147.2], ["M9", 112.16, 151.2], ["M9", 112.16, 155.2], ["M9", 112.16, 159.2],
  ["M9", 155.36, 143.2], ["M9", 155.36, 147.2], ["M9", 155.36, 151.2], ["M9", 155.36, 155.2], ["M9", 155.36, 159.2],
  ["M9", 198.56, 143.2], ["M9", 198.56, 147.2], ["M9", 198.56, 151.2], ["M9", 198.56, 155.2], ["M9", 198.56, 159.2],
  ["M9", 241.76, 143.2], ["M9", 241.76, 147.2], ["M9", 241.76, 151.2], ["M9", 241.76, 155.2], ["M9", 241.76, 159.2],
  ["M9", 25.76, 186.4], ["M9", 25.76, 190.4], ["M9", 25.76, 194.4], ["M9", 25.76, 198.4], ["M9", 25.76, 202.4],
  ["M9", 68.96, 186.4], ["M9", 68.96, 190.4], ["M9", 68.96, 194.4], ["M9", 68.96, 198.4], ["M9", 68.96, 202.4],
  ["M9", 112.16, 186.4], ["M9", 112.16, 190.4], ["M9", 112.16, 194.4], ["M9", 112.16, 198.4], ["M9", 112.16, 202.4],
  ["M9", 155.36, 186.4], ["M9", 155.36, 190.4], ["M9", 155.36, 194.4], ["M9", 155.36, 198.4], ["M9", 155.36, 202.4],
  ["M9", 198.56, 186.4], ["M9", 198.56, 190.4], ["M9", 198.56, 194.4], ["M9", 198.56, 198.4], ["M9", 198.56, 202.4],
  ["M9", 241.76, 186.4], ["M9", 241.76, 190.4], ["M9", 241.76, 194.4], ["M9", 241.76, 198.4], ["M9", 241.76, 202.4],
  ["M9", 25.76, 229.6], ["M9", 25.76, 233.6], ["M9", 25.76, 237.6], ["M9", 25.76, 241.6], ["M9", 25.76, 245.6],
  ["M9", 68.96, 229.6], ["M9", 68.96, 233.6], ["M9", 68.96, 237.6], ["M9", 68.96, 241.6], ["M9", 68.96, 245.6],
  ["M9", 112.16, 229.6], ["M9", 112.16, 233.6], ["M9", 112.16, 237.6], ["M9", 112.16, 241.6], ["M9", 112.16, 245.6],
  ["M9", 155.36, 229.6], ["M9", 155.36, 233.6], ["M9", 155.36, 237.6], ["M9", 155.36, 241.6], ["M9", 155.36, 245.6],
  ["M9", 198.56, 229.6], ["M9", 198.56, 233.6], ["M9", 198.56, 237.6], ["M9", 198.56, 241.6], ["M9", 198.56, 245.6],
  ["M9", 241.76, 229.6], ["M9", 241.76, 233.6], ["M9", 241.76, 237.6], ["M9", 241.76, 241.6], ["M9", 241.76, 245.6],
  ["M9", 25.76, 272.8], ["M9", 25.76, 276.8], ["M9", 25.76, 280.8], ["M9", 25.76, 284.8], ["M9", 25.76, 288.8],
  ["M9", 68.96, 272.8], ["M9", 68.96, 276.8], ["M9", 68.96, 280.8], ["M9", 68.96, 284.8], ["M9", 68.96, 288.8],
  ["M9", 112.16, 272.8], ["M9", 112.16, 276.8], ["M9", 112.16, 280.8], ["M9", 112.16, 284.8], ["M9", 112.16, 288.8],
  ["M9", 155.36, 272.8], ["M9", 155.36, 276.8], ["M9", 155.36, 280.8], ["M9", 155.36, 284.8], ["M9", 155.36, 288.8],
  ["M9", 198.56, 272.8], ["M9", 198.56, 276.8], ["M9", 198.56, 280.8], ["M9", 198.56, 284.8], ["M9", 198.56, 288.8],
  ["M9", 241.76, 272.8], ["M9", 241.76, 276.8], ["M9", 241.76, 280.8], ["M9", 241.76, 284.8], ["M9", 241.76, 288.8],
]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin reaches only first stages of two-stage synchronizers: core_rst_n that of its own domain, cfg_rst_n that of its own domain and u_regs.u_cfg_pin_sync in core_clk"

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
names  = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned and no writable field lies above bit 15, so address bits 1:0 and write data bits 31:16 are never read"

# -----------------------------------------------------------------------------
# Registers moved by synthesis
# -----------------------------------------------------------------------------

[[retimed]]
registers = ["u_norm.u_divide.*"]
reason    = "synthesis restructured the divider's sticky and result stages, so 31 of its registers have no one-to-one twin in the RTL; the placed netlist is proved equal to the RTL with registers free by the project's equivalence check (make equiv-top)"
