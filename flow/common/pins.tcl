# -----------------------------------------------------------------------------
# pins.tcl : pins in group order along one edge
# -----------------------------------------------------------------------------

# Needs pin_groups, pin_edge (south or north), pin_layer and pin_pitch. The
# groups are packed at pin_pitch and the row is centred on the edge.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [$tech findLayer $pin_layer]

set ports {}
foreach group $pin_groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    lappend ports {*}[lsort -dictionary $names]
  }
}

set tracks       [[$block findTrackGrid $layer] getGridX]
set track_first  [expr {[lindex $tracks 0] / double($dbu)}]
set track_pitch  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set die_left     [expr {[$die xMin] / double($dbu)}]
set die_width    [expr {[$die dx] / double($dbu)}]
set row_length   [expr {([llength $ports] - 1) * $pin_pitch}]
if {$row_length > $die_width - 2.0} {
  error "pins.tcl: [llength $ports] pins need $row_length um of a $die_width um edge"
}

set y [expr {$pin_edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
set x [expr {$die_left + ($die_width - $row_length) / 2.0}]
foreach port $ports {
  set track [expr {round(($x - $track_first) / $track_pitch)}]
  set snapped [expr {$track_first + $track * $track_pitch}]
  place_pin -pin_name $port -layer $pin_layer -location [list $snapped $y] -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}
puts "pins.tcl: [llength $ports] pins on the $pin_edge edge over $row_length um"
