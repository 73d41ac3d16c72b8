# -----------------------------------------------------------------------------
# extract.tcl : extraction handed to the timer
# -----------------------------------------------------------------------------

# laypnr's extract_parasitics gives the timer its result only with
# -for_timing. With router violations left it needs
# -allow_connection_faults, and keeps the result for the other nets.
set options $extract_options
if {[info exists routed_violations] && $routed_violations} {
  lappend options -allow_connection_faults
}
extract_parasitics -for_timing {*}$options
