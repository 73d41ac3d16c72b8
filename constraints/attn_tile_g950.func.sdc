# -----------------------------------------------------------------------------
# attn_tile_g950.func.sdc : tile constraints of the 950 MHz grade in functional mode
# -----------------------------------------------------------------------------

set mode func
set core_period 1050
source constraints/attn_tile.sdc
