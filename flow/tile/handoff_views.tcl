# -----------------------------------------------------------------------------
# handoff_views.tcl : tile timing model on sign-off parasitics
# -----------------------------------------------------------------------------

# Environment: CORNER (SS, TT or FF), SPEF (sign-off's parasitics of the
# routed tile at that corner) and OUT (the output folder). One corner a
# session, as for the flow's own views. These views go with the top's
# hand-off and time its scan chain ends. The flow's views in the tile's build
# folder stay as the top was built and signed off with them.

source flow/tile/settings.tcl
set corner $::env(CORNER)
source flow/common/libraries.tcl

read_db $build_dir/final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF)
source $hooks/timer_options.tcl
set port_drivers 0
read_sdc $sdc_func

file mkdir $::env(OUT)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(OUT)/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$design.lef
}
