# -----------------------------------------------------------------------------
# held_route.tcl : route listed nets around every held wire
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), DEF_IN (the patched layout), ROUTE_NETS
# (a file of net names) and DEF_OUT. The router moves the wires of routed
# neighbours to make way for new ones, and no option of its own holds them.
# Here every other net is turned into a special net with its shapes as
# special wires, which the router never touches, in a scratch session read
# from the DEF. Only the listed nets keep regular wiring; their routes are
# then spliced into the patched DEF.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_def $::env(DEF_IN)
set block [ord::get_db_block]

set handle [open $::env(ROUTE_NETS)]
set route_nets [dict create]
foreach name [split [string trim [read $handle]] \n] { dict set route_nets $name 1 }
close $handle

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

set held 0
set shape_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $route_nets [$net getName]]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set via_box [$via getBBox]
        odb::dbSBox_create $special_wire $via \
          [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held_route.tcl: $held nets held with $shape_count shapes, [dict size $route_nets] to route"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15
global_route -verbose

set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -top_routing_layer $top_layer -output_drc $build_dir/held_route.drc.rpt -verbose 1]
source $hooks/route_options.tcl
file delete $build_dir/route.stop
detailed_route {*}$route_options

set open {}
dict for {name value} $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "held_route.tcl: [llength $open] listed nets have no wire, such as [lindex $open 0]" }

write_def $::env(DEF_OUT)
