# -----------------------------------------------------------------------------
# insert.tcl : spare islands placed where fill stood
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), START (the released routed database) and
# BUILD_DIR. Every released cell keeps its master and place; only fill
# makes way.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/spares/settings.tcl

read_db $::env(START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Reserved boxes
# -----------------------------------------------------------------------------

# A level built with spare_reserve holds each island's box free of cells and
# of M2 wires (reserve.tcl): both holds go, and the box's empty sites join
# the free space below.
set m2 [[ord::get_db_tech] findLayer M2]
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set hold [$obstruction getBBox]
  if {[$hold getTechLayer] ne $m2} continue
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$hold xMin] && [$box yMin] <= [$hold yMin] &&
        [$box xMax] >= [$hold xMax] && [$box yMax] >= [$hold yMax]} {
      lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBlockage_destroy $blockage
      break
    }
  }
  odb::dbObstruction_destroy $obstruction
}
if {[llength $reserved_boxes]} { puts "reserved boxes: [llength $reserved_boxes]" }

# -----------------------------------------------------------------------------
# Free space
# -----------------------------------------------------------------------------

# Runs of abutting fill cells, row by row: {y x0 x1 orient}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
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
puts "fill runs: [llength $runs]"

# Empty sites of the reserved boxes, row by row
set first_row  [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
if {[llength $reserved_boxes]} {
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set taken_by_row [dict create]
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    for {set y [$ibox yMin]} {$y < [$ibox yMax]} {incr y $row_height} {
      dict lappend taken_by_row $y [list [$ibox xMin] [$ibox xMax]]
    }
  }
}
foreach box $reserved_boxes {
  lassign $box bx0 by0 bx1 by1
  for {set y $by0} {$y < $by1} {incr y $row_height} {
    set taken {}
    if {[dict exists $taken_by_row $y]} {
      foreach span [dict get $taken_by_row $y] {
        lassign $span t0 t1
        if {$t1 > $bx0 && $t0 < $bx1} { lappend taken $span }
      }
    }
    set start $bx0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span t0 t1
      if {$t0 > $start} { lappend runs [list $y $start $t0 [dict get $row_orient $y]] }
      set start [expr {max($start, $t1)}]
    }
    if {$start < $bx1} { lappend runs [list $y $start $bx1 [dict get $row_orient $y]] }
  }
}
if {[llength $reserved_boxes]} { puts "free runs with the reserved boxes: [llength $runs]" }

# A spare under a signal wire on M2 can be shut in: the router then finds no
# access to its pins around the held wires of a metal-only change. Runs are
# cut where such a wire, widened by a track, crosses them.
set row_y0     [expr {[lindex [$first_row getOrigin] 1] % $row_height}]
set margin 36
set covered [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $m2} continue
    set row_y [expr {(([$shape yMin] - $row_y0) / $row_height) * $row_height + $row_y0}]
    for {set y $row_y} {$y < [$shape yMax]} {incr y $row_height} {
      dict lappend covered $y [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
    }
  }
}
set clean_runs {}
foreach run $runs {
  lassign $run y x0 x1 orient
  set pieces [list [list $x0 $x1]]
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      lassign $span a b
      set next {}
      foreach piece $pieces {
        lassign $piece p0 p1
        if {$b <= $p0 || $a >= $p1} { lappend next $piece; continue }
        if {$a > $p0} { lappend next [list $p0 $a] }
        if {$b < $p1} { lappend next [list $b $p1] }
      }
      set pieces $next
    }
  }
  foreach piece $pieces {
    lassign $piece p0 p1
    lappend clean_runs [list $y $p0 $p1 $orient]
  }
}
set runs $clean_runs
puts "fill runs clear of M2 wires: [llength $runs]"

# -----------------------------------------------------------------------------
# Island centers
# -----------------------------------------------------------------------------

source flow/spares/centers.tcl
set centers [island_centers $block $::env(LEVEL)]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each cell takes the free spot nearest its island's center: the run whose
# closest site-aligned position lies nearest, which is then split.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set spares {}
set island 0
foreach {cx cy} $centers {
  set tag [format %s%02d $spare_prefix $island]
  foreach {role master_name} $island_cells {
    set master [$db findMaster $master_name]
    set width  [$master getWidth]
    set best ""
    set best_distance 1e18
    set index 0
    foreach run $runs {
      lassign $run y x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set first [expr {(($x0 + $site_width - 1 - $row_x) / $site_width) * $site_width + $row_x}]
        if {$x1 - $first < $width} { incr index; continue }
        set x [expr {max($first, min($x1 - $width, $cx - $width / 2))}]
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        if {$x < $first} { set x $first }
        set distance [expr {hypot($x + $width / 2.0 - $cx, $y + $row_height / 2.0 - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $x]
        }
      }
      incr index
    }
    if {$best eq ""} { error "no free run for ${tag}_$role" }
    lassign $best index x
    lassign [lindex $runs $index] y x0 x1 orient
    set runs [lreplace $runs $index $index]
    if {$x - $x0 > 0} { lappend runs [list $y $x0 $x $orient] }
    if {$x1 - $x - $width > 0} { lappend runs [list $y [expr {$x + $width}] $x1 $orient] }

    set inst [odb::dbInst_create $block $master ${tag}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
  incr island
}
puts "spare cells: [llength $spares] in $island islands"

# Fill under the spares goes; the gaps left beside them are filled again.
set spares_by_row [dict create]
foreach spare $spares {
  set box [$spare getBBox]
  dict lappend spares_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {![dict exists $spares_by_row [$box yMin]]} continue
  foreach span [dict get $spares_by_row [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Tie nets
# -----------------------------------------------------------------------------

set route_nets {}
for {set number 0} {$number < $island} {incr number} {
  set tag [format %s%02d $spare_prefix $number]
  set high [odb::dbNet_create $block ${tag}_high]
  set low  [odb::dbNet_create $block ${tag}_low]
  [[$block findInst ${tag}_tiehi] findITerm H] connect $high
  [[$block findInst ${tag}_tielo] findITerm L] connect $low
  lappend route_nets ${tag}_high ${tag}_low
}
foreach spare $spares {
  regexp "^(${spare_prefix}\\d+)_" [$spare getName] -> tag
  set master [$spare getMaster]
  set net [$block findNet [expr {[$master getName] in $tie_high_masters ? "${tag}_high" : "${tag}_low"}]]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set handle [open $build_dir/route_nets.txt w]
puts $handle [join $route_nets \n]
close $handle

set handle [open $build_dir/spares.txt w]
foreach spare $spares {
  lassign [$spare getLocation] x y
  puts $handle [format "%-22s %-22s %9.3f %9.3f" [$spare getName] [[$spare getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $handle

write_db  $build_dir/spares.odb
write_def $build_dir/patched.def
