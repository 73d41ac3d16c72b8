# -----------------------------------------------------------------------------
# route_options.tcl : stop file of the detailed router
# -----------------------------------------------------------------------------

# Touching the file ends a run that no longer converges, with its
# violations left in the report.
lappend route_options -droute_stop_file $build_dir/route.stop
