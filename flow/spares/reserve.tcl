# -----------------------------------------------------------------------------
# reserve.tcl : room for the spare islands before placement
# -----------------------------------------------------------------------------

# Sourced by a level's grid stage, with spare_level set, when its settings
# give spare_reserve (width and rows of each island's box). The box keeps
# cells out and the router's M2 wires off the island, so that the islands go
# in after routing next to their centers. insert.tcl takes both away again.
source flow/spares/settings.tcl
source flow/spares/centers.tcl

set reserve_block [ord::get_db_block]
set reserve_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reserve_row   [lindex [$reserve_block getRows] 0]
set reserve_site  [[$reserve_row getSite] getWidth]
set reserve_pitch [[$reserve_row getSite] getHeight]
lassign [$reserve_row getOrigin] reserve_x0 reserve_y0
lassign $spare_reserve reserve_width reserve_rows
set reserve_dx [expr {round($reserve_width * $reserve_dbu / $reserve_site) * $reserve_site}]
set reserve_dy [expr {$reserve_rows * $reserve_pitch}]
set reserve_m2 [[ord::get_db_tech] findLayer M2]

# The M2 hold stands two sites and one track inside the box, so that wires
# to the pins of cells beside the box may end at its edge.
set reserve_inset_x [expr {2 * $reserve_site}]
set reserve_inset_y [expr {round(0.036 * $reserve_dbu)}]

# Fixed cells (taps, end caps, macros) stay clear of the boxes: a box that
# would cover one slides along its rows, a site at a time, to the nearest
# free place.
set reserve_fixed {}
foreach inst [$reserve_block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend reserve_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc reserve_clear {x0 y0 x1 y1} {
  foreach box $::reserve_fixed {
    lassign $box a0 b0 a1 b1
    if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} { return 0 }
  }
  return 1
}

set reserved 0
foreach {cx cy} [island_centers $reserve_block $spare_level] {
  set x0 [expr {$reserve_x0 + round(($cx - $reserve_dx / 2.0 - $reserve_x0) / $reserve_site) * $reserve_site}]
  set y0 [expr {$reserve_y0 + round(($cy - $reserve_dy / 2.0 - $reserve_y0) / $reserve_pitch) * $reserve_pitch}]
  set placed 0
  for {set step 0} {$step < 200 && !$placed} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$x0 + $sign * $step * $reserve_site}]
      if {[reserve_clear $x $y0 [expr {$x + $reserve_dx}] [expr {$y0 + $reserve_dy}]]} {
        set x0 $x
        set placed 1
        break
      }
    }
  }
  if {!$placed} { error "reserve.tcl: no room for the island box at [expr {$cx / double($reserve_dbu)}] [expr {$cy / double($reserve_dbu)}] um" }
  set x1 [expr {$x0 + $reserve_dx}]
  set y1 [expr {$y0 + $reserve_dy}]
  odb::dbBlockage_create $reserve_block $x0 $y0 $x1 $y1
  odb::dbObstruction_create $reserve_block $reserve_m2 [expr {$x0 + $reserve_inset_x}] [expr {$y0 + $reserve_inset_y}] \
    [expr {$x1 - $reserve_inset_x}] [expr {$y1 - $reserve_inset_y}]
  incr reserved
}
puts [format "reserve.tcl: %d island boxes of %.3f x %.3f um" $reserved \
  [expr {$reserve_dx / double($reserve_dbu)}] [expr {$reserve_dy / double($reserve_dbu)}]]
