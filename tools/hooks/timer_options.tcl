# -----------------------------------------------------------------------------
# timer_options.tcl : timer settings of the timing-only sessions
# -----------------------------------------------------------------------------

# laypnr's timer by default times the inputs of a gate that carry one signal
# as switching together, and adds their joint delay. Sign-off's timer and
# Liberty views have no such model, and in flat timing it added up to 57 ps
# to adder paths of two of the eight identical tiles alone. Flat timing,
# port times and views take it off, so that they read delays as sign-off.
# TIMER_JOINT_INPUTS=1 in the environment puts it back, as release 1.0 had.
if {[info exists ::env(TIMER_JOINT_INPUTS)] && $::env(TIMER_JOINT_INPUTS)} {
  set_joint_inputs 1
} else {
  set_joint_inputs 0
}
