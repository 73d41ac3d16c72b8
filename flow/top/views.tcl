# -----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed top at one corner
# -----------------------------------------------------------------------------

# Environment: CORNER (SS, TT or FF), SPEF (sign-off's parasitics of that
# corner) and HANDOFF (the output folder). Each corner is written in a
# session of its own, since a model written with several corners loaded
# takes the slow clock-to-output at every corner. The SS session also writes
# the abstract and the constraints.

set corner $::env(CORNER)
source flow/top/settings.tcl
source flow/common/libraries.tcl

read_db $build_dir/final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
set handoff $::env(HANDOFF)
file mkdir $handoff

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# The model is timed on sign-off's parasitics of this corner, which the
# hand-off carries too. On the layout tool's own extraction the scan ports'
# hold arcs read up to 16 ps better than flat timing of the same layout.
read_spef $::env(SPEF)
source $hooks/timer_options.tcl
set port_drivers 0
read_sdc $sdc_func
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $handoff/${design}_$corner.lib

# The derivative's constraints are written at every corner too, since the
# register nearest the mean arrival, which the port budgets count from,
# differs between corners (corner_constraints in its settings).
if {[info exists corner_constraints]} {
  set port_drivers 1
  foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
    read_sdc $sdc
    write_sdc $handoff/$design.$mode.$corner.sdc
  }
}

if {$corner ne "SS"} { exit }

# -----------------------------------------------------------------------------
# Abstract and constraints
# -----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# The constraints are written out flat, with the port drivers, so that they
# stand without the project's scripts.
set port_drivers 1
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  read_sdc $sdc
  write_sdc $handoff/$design.$mode.sdc
}
