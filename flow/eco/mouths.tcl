# -----------------------------------------------------------------------------
# mouths.tcl : global route congestion in the port mouth windows
# -----------------------------------------------------------------------------

# Writes one line for each register box of the mouths, grown by
# mouth_window: the markers of a global route's congestion report that lie
# in it, their overflow, and the fullest gcell edge. The router writes no
# report where no edge is over its capacity.
proc mouth_congestion {block markers_file report_file} {
  set dbu [$block getDefUnits]
  set markers ""
  if {[file exists $markers_file]} {
    set handle [open $markers_file]
    set markers [read $handle]
    close $handle
  }

  set handle [open $report_file w]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set x0 [expr {[$box xMin] / double($dbu) - $::mouth_window}]
    set y0 [expr {[$box yMin] / double($dbu) - $::mouth_window}]
    set x1 [expr {[$box xMax] / double($dbu) + $::mouth_window}]
    set y1 [expr {[$box yMax] / double($dbu) + $::mouth_window}]
    set count 0
    set overflow 0
    set worst 0.0
    foreach {all capacity usage bx0 by0 bx1 by1} [regexp -all -inline \
        {capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
      if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} { continue }
      incr count
      incr overflow [expr {$usage - $capacity}]
      if {$capacity > 0} { set worst [expr {max($worst, 100.0 * $usage / $capacity)}] }
    }
    puts $handle [format "%-14s window %.1f %.1f %.1f %.1f  markers %4d  overflow %5d tracks  fullest edge %5.1f%%" \
      [$region getName] $x0 $y0 $x1 $y1 $count $overflow $worst]
  }
  close $handle
  puts [exec cat $report_file]
}
