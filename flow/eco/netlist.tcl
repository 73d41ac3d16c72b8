# -----------------------------------------------------------------------------
# netlist.tcl : released top brought to the new netlist
# -----------------------------------------------------------------------------

source flow/eco/settings.tcl
source flow/top/corners.tcl
source flow/eco/cells.tcl

read_db $released_db
set block [ord::get_db_block]

source $hooks/eco_netlist.tcl
puts "netlist.tcl: $eco_changed_nets nets changed"

lassign [report_changes netlist.tcl $block] added removed moved resized
foreach name $removed { puts "netlist.tcl: removed $name ([lindex [dict get $released_cells $name] 0])" }
if {[llength $moved]} { error "netlist.tcl: [llength $moved] released cells moved, such as [lindex $moved 0]" }

write_db $build_dir/netlist.odb
