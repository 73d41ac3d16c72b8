# -----------------------------------------------------------------------------
# mushroom_attn_g950.func.sdc : top constraints of the 950 MHz grade in functional mode
# -----------------------------------------------------------------------------

set mode func
set core_period 1050
source constraints/mushroom_attn.sdc
