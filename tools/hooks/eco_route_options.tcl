# -----------------------------------------------------------------------------
# eco_route_options.tcl : held nets of the ECO's detailed route
# -----------------------------------------------------------------------------

# laypnr's router moves the wires of routed neighbours to make way for the
# nets it routes, and in the crowded north mouth of the released top that
# moved hundreds of nets for a few new pins. Nets listed as first nets keep
# their wires and give way last, so the ECO lists every net that still has
# its wires.
if {[info exists held_nets] && [llength $held_nets]} {
  lappend route_options -first_nets $held_nets
}
