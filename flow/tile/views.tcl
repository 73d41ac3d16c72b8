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
source $platform/setRC.tcl

# A database from the tree on is timed with its propagated clock. The
# constraints follow the wires, since the port budgets count from the mean
# clock arrival.
set port_drivers 0
if {$::env(VIEW_STAGE) ni {gplace place}} {
  set ::clock_tree_built 1
}

if {[[ord::get_db_block] designIsRouted]} {
  set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
  source $hooks/extract.tcl
  read_sdc $sdc_func
} else {
  read_sdc $sdc_func
  estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
