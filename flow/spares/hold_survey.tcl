# -----------------------------------------------------------------------------
# hold_survey.tcl : top hold on the base tile's views at one corner
# -----------------------------------------------------------------------------

# Environment: CORNER, MODE (func or shift), START (the routed top), SPEF
# (sign-off's parasitics of that top at CORNER, or empty for the layout
# tool's own extraction), TILE_VIEWS and REPORT. One corner a session, as
# sign-off times it.

set corner $::env(CORNER)
source flow/top/settings.tcl
source flow/common/libraries.tcl

read_db $::env(START)
source $platform/setRC.tcl
set ::clock_tree_built 1
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
  source $hooks/extract.tcl
}
source $hooks/timer_options.tcl
read_sdc [expr {$::env(MODE) eq "func" ? $sdc_func : $sdc_shift}]

report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(REPORT).paths

# Hold endpoints below zero, worst first
set handle [open $::env(REPORT) w]
puts $handle [format "%-16s %10.1f" hold_ps [sta::worst_slack -min]]
set misses 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 0.0} {
    puts $handle [format "miss %-60s %8.1f" [get_full_name $pin] $slack]
    incr misses
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {$slack ne "INF" && $slack < 0.0} {
    puts $handle [format "miss %-60s %8.1f" [get_full_name $port] $slack]
    incr misses
  }
}
puts $handle [format "%-16s %10d" hold_misses $misses]
close $handle
