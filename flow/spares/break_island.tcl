# -----------------------------------------------------------------------------
# break_island.tcl : one spare island moved under M2 wires
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), DEF_IN (a routed base with spares),
# ISLAND (such as spare_07), DEF_OUT and SPARES_OUT, the damaged copy's
# list of spare cells. Each cell of the island leaves its place for the
# stretch of fill nearby that the most M2 signal tracks cross in full.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/spares/settings.tcl

read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set tag   $::env(ISLAND)

set cells {}
foreach {role master_name} $island_cells {
  set inst [$block findInst ${tag}_$role]
  if {$inst eq "NULL"} { error "break_island.tcl: no cell ${tag}_$role" }
  lappend cells $inst
}

# Island center and the window searched around it
set x_sum 0
set y_sum 0
foreach inst $cells {
  set box [$inst getBBox]
  incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set center_x [expr {$x_sum / [llength $cells]}]
set center_y [expr {$y_sum / [llength $cells]}]
set reach    [expr {round(12.0 * $dbu)}]

set first_row  [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y0
set row_y0 [expr {$row_y0 % $row_height}]

# -----------------------------------------------------------------------------
# Free stretches
# -----------------------------------------------------------------------------

# Runs of abutting fill in the window, row by row: {y x0 x1 orient}
set fill_by_row [dict create]
set window_fill {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $center_x) > $reach || abs($y - $center_y) > $reach} continue
  lappend window_fill $inst
  dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getOrient]]
}
set runs {}
dict for {y pieces} $fill_by_row {
  set start ""
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x0 x1 orient
    if {$start ne "" && $x0 == $end} {
      set end $x1
      continue
    }
    if {$start ne ""} { lappend runs [list $y $start $end $run_orient] }
    set start $x0
    set end $x1
    set run_orient $orient
  }
  if {$start ne ""} { lappend runs [list $y $start $end $run_orient] }
}

# -----------------------------------------------------------------------------
# M2 tracks over the window
# -----------------------------------------------------------------------------

# Each site column of a row gets a mask of the M2 signal tracks that cross
# it in full; a bit stands for the track's height above the row in steps
# of 18 nm, below the M2 pitch.
set m2 [[ord::get_db_tech] findLayer M2]
set masks [dict create]
proc mask {y column} {
  if {[dict exists $::masks $y $column]} { return [dict get $::masks $y $column] }
  return 0
}
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m2} continue
    set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set y [expr {(($middle - $row_y0) / $row_height) * $row_height + $row_y0}]
    if {![dict exists $fill_by_row $y]} continue
    set bit [expr {1 << (($middle - $y) / 18)}]
    set first [expr {max(($center_x - $reach - $row_x) / $site_width, ([$shape xMin] - $row_x + $site_width - 1) / $site_width)}]
    set last  [expr {min(($center_x + $reach - $row_x) / $site_width, ([$shape xMax] - $row_x) / $site_width - 1)}]
    for {set column $first} {$column <= $last} {incr column} {
      dict set masks $y $column [expr {[mask $y $column] | $bit}]
    }
  }
}

proc bits {mask} {
  set count 0
  while {$mask} {
    incr count [expr {$mask & 1}]
    set mask [expr {$mask >> 1}]
  }
  return $count
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------

# Largest cells first, each onto the site-aligned spot whose every column
# the most tracks cross, nearest the center among equals
set moved {}
foreach inst $cells {
  set width [[$inst getMaster] getWidth]
  set columns [expr {$width / $site_width}]
  set best ""
  set best_score -1
  set best_distance 1e18
  set index 0
  foreach run $runs {
    lassign $run y x0 x1 orient
    set first [expr {($x0 - $row_x + $site_width - 1) / $site_width}]
    set last  [expr {($x1 - $row_x) / $site_width - $columns}]
    for {set column $first} {$column <= $last} {incr column} {
      set mask -1
      for {set step 0} {$step < $columns} {incr step} {
        set mask [expr {$mask & [mask $y [expr {$column + $step}]]}]
      }
      set score [bits $mask]
      set x [expr {$row_x + $column * $site_width}]
      set distance [expr {hypot($x + $width / 2.0 - $center_x, $y + $row_height / 2.0 - $center_y)}]
      if {$score > $best_score || ($score == $best_score && $distance < $best_distance)} {
        set best [list $index $x]
        set best_score $score
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq ""} { error "break_island.tcl: no free stretch for [$inst getName]" }
  lassign $best index x
  lassign [lindex $runs $index] y x0 x1 orient
  set runs [lreplace $runs $index $index]
  if {$x > $x0} { lappend runs [list $y $x0 $x $orient] }
  if {$x1 > $x + $width} { lappend runs [list $y [expr {$x + $width}] $x1 $orient] }

  # Fill under the new spot goes before the cell moves in.
  set kept {}
  foreach fill $window_fill {
    set box [$fill getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x + $width && $x < [$box xMax]} {
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  set window_fill $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved [list [$inst getName] $best_score]
  puts [format "break_island.tcl: %s to (%.3f, %.3f) um under %d M2 tracks" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $best_score]
}

# The tie nets lose their wires, which no longer reach the moved pins.
foreach kind {high low} {
  set net [$block findNet ${tag}_$kind]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# Islands in order, cells in the order of the settings
set tags [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> island]} { dict set tags $island 1 }
}
set handle [open $::env(SPARES_OUT) w]
foreach island [lsort -dictionary [dict keys $tags]] {
  foreach {role master_name} $island_cells {
    set inst [$block findInst ${island}_$role]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    puts $handle [format "%-22s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $handle

write_def $::env(DEF_OUT)
