# -----------------------------------------------------------------------------
# power_options.tcl : power priced in placement and repair
# -----------------------------------------------------------------------------

# laypnr prices power against area once -area_per_power is set (percent of
# area that 1% of power is worth); from 1 on, placement also lines registers
# up for their clock.
set_opt_config -area_per_power $power_weight
