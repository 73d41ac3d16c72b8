# -----------------------------------------------------------------------------
# congestion.tcl : global route congestion at the port mouths
# -----------------------------------------------------------------------------

# Environment: DB (a database) and REPORT (the output file). The database
# is routed globally afresh, as the top's global route stage did, and is not
# written back. The global router leaves nets with wires alone, so the wires
# are taken off first. Each marker of the congestion report that lies in a
# mouth window counts there.

source flow/eco/settings.tcl
source flow/top/corners.tcl
source flow/eco/mouths.tcl

read_db $::env(DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set markers $::env(REPORT).markers
file delete $markers
global_route -verbose -congestion_report_file $markers

mouth_congestion $block $markers $::env(REPORT)
