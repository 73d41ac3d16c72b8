# -----------------------------------------------------------------------------
# clock_targets.tcl : tile and SRAM clock pins against the registers
# -----------------------------------------------------------------------------

# Needs build_dir, stage and a built tree. Arrivals are the latest over the
# loaded corners, at the tile and SRAM clock pins and at the core_clk
# registers.
# The tile's own tree comes on top of its pin arrival.

set report $build_dir/$stage
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > -1e6} { lappend arrivals $arrival }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set handle [open $report.clock.rpt a]
puts $handle [format "\nregister clock pins %d, mean arrival %.1f ps" [llength $arrivals] $register_mean]
set tile_arrivals {}
foreach pin [get_pins g_tile*/core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  lappend tile_arrivals $arrival
  puts $handle [format "%-48s %8.1f ps" [get_full_name $pin] $arrival]
}
set sram_leads {}
foreach pin [get_pins *u_macro/clk] {
  set lead [expr {$register_mean - [get_property $pin arrival_max_rise]}]
  lappend sram_leads $lead
  puts $handle [format "%-48s %8.1f ps ahead" [get_full_name $pin] $lead]
}
close $handle

set handle [open $report.summary a]
puts $handle [format "%-16s %10.1f" register_mean_ps $register_mean]
puts $handle [format "%-16s %10.1f" tile_pin_min_ps  [tcl::mathfunc::min {*}$tile_arrivals]]
puts $handle [format "%-16s %10.1f" tile_pin_max_ps  [tcl::mathfunc::max {*}$tile_arrivals]]
puts $handle [format "%-16s %10.1f" sram_lead_min_ps [tcl::mathfunc::min {*}$sram_leads]]
puts $handle [format "%-16s %10.1f" sram_lead_max_ps [tcl::mathfunc::max {*}$sram_leads]]
close $handle
