# -----------------------------------------------------------------------------
# hold_options.tcl : hold repair before routing
# -----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly. Before
# routing the wires are estimates, and that padding took 5,000 buffers at
# the top that the routed repair would not have needed, so it is left out
# there. The routed repair keeps its own margin.
lappend hold_options -hold_missed_only
