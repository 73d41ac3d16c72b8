# -----------------------------------------------------------------------------
# clock_report.tcl : insertion delay, skew and clock pin slew
# -----------------------------------------------------------------------------

# Needs build_dir, stage and corners, and a built tree. Latencies include the
# 5% derates. Figures are appended to the stage summary.

set report $build_dir/$stage

report_clock_latency -digits 1 > $report.clock.rpt
foreach corner $corners {
  set handle [open $report.clock.rpt a]
  puts $handle "\n$corner corner"
  close $handle
  report_clock_latency -corner $corner -digits 1 >> $report.clock.rpt
  report_clock_skew -corner $corner -digits 1 >> $report.clock.rpt
}

# Clock pin arrival and slew, worst over the loaded corners
set latest      0.0
set earliest    1e9
set slowest     0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set slew     [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}

set handle [open $report.clock.rpt a]
puts $handle "\nslowest clock pin $slowest_pin [format %.1f $slowest] ps"
close $handle

set handle [open $report.summary a]
puts $handle [format "%-16s %10.1f" insertion_ps $latest]
puts $handle [format "%-16s %10.1f" arrival_span_ps [expr {$latest - $earliest}]]
puts $handle [format "%-16s %10.1f" clock_slew_ps $slowest]
close $handle
