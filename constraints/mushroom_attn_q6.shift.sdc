# -----------------------------------------------------------------------------
# mushroom_attn_q6.shift.sdc : q6 top constraints in scan shift mode
# -----------------------------------------------------------------------------

set mode shift
source constraints/mushroom_attn.sdc
