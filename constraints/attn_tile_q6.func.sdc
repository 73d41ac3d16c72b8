# -----------------------------------------------------------------------------
# attn_tile_q6.func.sdc : q6 tile constraints in functional mode
# -----------------------------------------------------------------------------

set mode func
source constraints/attn_tile.sdc
