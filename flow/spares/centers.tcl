# -----------------------------------------------------------------------------
# centers.tcl : spare island centers of a level
# -----------------------------------------------------------------------------

# Centers in database units: the tile's on a grid over its core, the top's
# from the list of the settings
proc island_centers {block level} {
  global tile_grid top_islands
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centers {}
  if {$level eq "tile"} {
    lassign $tile_grid columns rows
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centers \
          [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}] \
          [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
      }
    }
  } else {
    foreach value $top_islands { lappend centers [expr {round($value * $dbu)}] }
  }
  return $centers
}
