# -----------------------------------------------------------------------------
# mushroom_attn_q6.func.sdc : q6 top constraints in functional mode
# -----------------------------------------------------------------------------

set mode func
source constraints/mushroom_attn.sdc
