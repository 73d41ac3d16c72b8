# -----------------------------------------------------------------------------
# eco_netlist.tcl : released layout brought to a new netlist
# -----------------------------------------------------------------------------

# laypnr's update_netlist pairs registers, blocks and ports by name, proves
# which nets of the layout still carry the new netlist's signals, and adds
# the gates that are missing. Gates that serve nothing any more go, and the
# changed nets lose their wires. New gates get a rough place, not a legal one.
set eco_changed_nets [update_netlist $eco_target]
