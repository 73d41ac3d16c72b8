# -----------------------------------------------------------------------------
# views.tcl : tile abstract and timing model at one corner
# -----------------------------------------------------------------------------

# Environment: CORNER (SS, TT or FF) and VIEW_STAGE (the saved database).
# Each corner is written in a session of its own, since a model written with
# several corners loaded takes the slow clock-to-output at every corner.

source flow/tile/settings.tcl
set corner $::env(CORNER)
source flow/common/libraries.tcl

read_db $build_dir/$::env(VIEW_STAGE).odb

set port_drivers 0
read_sdc $sdc_func
source $platform/setRC.tcl

if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
