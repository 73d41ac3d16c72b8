# -----------------------------------------------------------------------------
# attn_tile_q6.shift.sdc : q6 tile constraints in scan shift mode
# -----------------------------------------------------------------------------

set mode shift
source constraints/attn_tile.sdc
