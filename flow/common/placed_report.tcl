# -----------------------------------------------------------------------------
# placed_report.tcl : timing, area and cell counts of a placement
# -----------------------------------------------------------------------------

# Needs build_dir and stage. Timing is read at the slow corner with ideal
# clocks, the constraints' derates and uncertainty, and placement parasitics.

estimate_parasitics -placement

set report $build_dir/$stage
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set counts [dict create]
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set core_area [expr {$core_area - [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $flavor
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]

set handle [open $report.summary w]
set worst [sta::worst_slack -max]
puts $handle [format "%-16s %10.1f" wns_ps   [expr {min(0.0, $worst)}]]
puts $handle [format "%-16s %10.1f" tns_ps   [sta::total_negative_slack -max]]
puts $handle [format "%-16s %10.1f" worst_ps $worst]
puts $handle [format "%-16s %10d"   cells    $cells]
puts $handle [format "%-16s %10d"   taps     $taps]
dict for {flavor count} $counts {
  puts $handle [format "%-16s %10d %6.1f%%" cells_$flavor $count [expr {100.0 * $count / $cells}]]
}
puts $handle [format "%-16s %10.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $handle [format "%-16s %10.1f" cell_area_um2 $cell_area]
puts $handle [format "%-16s %10.1f" free_core_um2 $core_area]
puts $handle [format "%-16s %10.2f" utilization_pct [expr {100.0 * $cell_area / $core_area}]]
close $handle

puts [exec cat $report.summary]
