# -----------------------------------------------------------------------------
# attn_tile_g950.shift.sdc : tile constraints of the 950 MHz grade in scan shift mode
# -----------------------------------------------------------------------------

set mode shift
set core_period 1050
source constraints/attn_tile.sdc
