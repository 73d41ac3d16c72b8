# -----------------------------------------------------------------------------
# mushroom_attn_g950.shift.sdc : top constraints of the 950 MHz grade in scan shift mode
# -----------------------------------------------------------------------------

set mode shift
set core_period 1050
source constraints/mushroom_attn.sdc
