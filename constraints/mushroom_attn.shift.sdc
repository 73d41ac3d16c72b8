# -----------------------------------------------------------------------------
# mushroom_attn.shift.sdc : top constraints in scan shift mode
# -----------------------------------------------------------------------------

set mode shift
source constraints/mushroom_attn.sdc
