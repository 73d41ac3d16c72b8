# -----------------------------------------------------------------------------
# power.tcl : power settings of a stage, where the level asks for them
# -----------------------------------------------------------------------------

# Sourced by every layout stage once the libraries and constraints are read.
# Without the settings of flow/grades/lp.tcl it changes nothing.

if {[info exists extra_dont_use]} {
  set_dont_use [get_lib_cells $extra_dont_use]
}

# Setup slack beyond the margin goes back to power after a setup repair.
proc recover_power {} {
  if {[info exists ::recovery_margin]} {
    repair_timing -recover_power 100 -setup_margin $::recovery_margin
  }
}

if {[info exists power_weight]} {
  source $hooks/power_options.tcl
}
