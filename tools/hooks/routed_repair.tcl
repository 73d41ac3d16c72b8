# -----------------------------------------------------------------------------
# routed_repair.tcl : timing and limit repair on the routed design
# -----------------------------------------------------------------------------

# repair_routed_timing repairs on its own extraction, routes the changes and
# undoes rounds that lose. It calls repair_design only where a limit is
# broken, so a margin on slew takes a tighter limit in the flow script.
set options $extract_options
if {[info exists routed_violations] && $routed_violations} {
  lappend options -allow_connection_faults
}
set design_options {}
if {[info exists slew_margin]} { lappend design_options -slew_margin $slew_margin }

repair_routed_timing \
  -hold_margin  $hold_margin \
  -design_args  $design_options \
  -extract_args $options \
  -route_args   $route_options
