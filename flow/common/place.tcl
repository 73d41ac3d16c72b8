# -----------------------------------------------------------------------------
# place.tcl : repair and detailed placement
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top).

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_db $build_dir/gplace.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

if {[info exists output_buffers] && $output_buffers} {
  buffer_ports -outputs
} elseif {[info exists buffered_outputs]} {
  foreach port [get_ports $buffered_outputs] {
    insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $output_buffer_cell \
      -buffer_name output
  }
}

estimate_parasitics -placement
repair_design
detailed_placement

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

# Buffers come only after sizing and rebuilt logic have had their turn.
# Taken together, the repair buffered first and kept 4,100 buffers at the
# top once the rebuilt logic had closed the paths.
set first_pass_options {}
source $hooks/setup_first_pass.tcl

estimate_parasitics -placement
repair_timing -setup {*}$first_pass_options
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}
recover_power
detailed_placement
check_placement

write_db  $build_dir/place.odb
write_def $build_dir/place.def

set stage place
source flow/common/placed_report.tcl
