# -----------------------------------------------------------------------------
# attn_tile.func.sdc : tile constraints in functional mode
# -----------------------------------------------------------------------------

set mode func
source constraints/attn_tile.sdc
