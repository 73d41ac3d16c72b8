# -----------------------------------------------------------------------------
# attn_tile.shift.sdc : tile constraints in scan shift mode
# -----------------------------------------------------------------------------

set mode shift
source constraints/attn_tile.sdc
