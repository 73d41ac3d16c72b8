# -----------------------------------------------------------------------------
# mushroom_attn.func.sdc : top constraints in functional mode
# -----------------------------------------------------------------------------

set mode func
source constraints/mushroom_attn.sdc
