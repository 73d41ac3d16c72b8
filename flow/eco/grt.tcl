# -----------------------------------------------------------------------------
# grt.tcl : incremental global route of the touched nets
# -----------------------------------------------------------------------------

source flow/eco/settings.tcl
source flow/top/corners.tcl
source flow/eco/cells.tcl
source flow/eco/legalize.tcl
source flow/eco/scan.tcl

read_db $build_dir/place.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_transition $eco_routed_slew_limit [current_design]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $hooks/repair_options.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The adjustments of the top's global route
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# The incremental route follows the edits that it sees. Those of the earlier
# steps are shown to it by taking one pin of each touched net off and on
# again; every other net keeps its guides and wires.
set touched [touched_nets $block]
global_route -start_incremental
foreach net $touched {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} { continue }
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------

# As the top's own global route stage: setup where it fails, hold to the
# margin of the step before, then legal places for what repair moved.
estimate_parasitics -global_routing
global_route -start_incremental
repair_new_logic $block 0 $eco_hold_margin
legalize_new grt.tcl $block
global_route -end_incremental

set touched [touched_nets $block]
set unrouted [lmap net $touched { expr {[llength [$net getGuides]] ? [continue] : [$net getName]} }]
if {[llength $unrouted]} {
  error "grt.tcl: [llength $unrouted] touched nets have no guides, such as [lindex $unrouted 0]"
}
puts "grt.tcl: [llength $touched] touched nets routed globally"

lassign [report_changes grt.tcl $block] added removed moved resized
if {[llength $moved] || [llength $resized]} {
  error "grt.tcl: released cells moved ([llength $moved]) or resized ([llength $resized])"
}
check_placement -verbose

write_db $build_dir/grt.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report $build_dir/grt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt

set handle [open $report.summary w]
puts $handle [format "%-16s %10.1f" worst_ps [sta::worst_slack -max]]
puts $handle [format "%-16s %10.1f" hold_ps  [sta::worst_slack -min]]
dict for {figure value} [eco_timing $block $report] {
  puts $handle [format "%-16s %10.1f" eco_$figure $value]
}
puts $handle [format "%-16s %10d"   touched_nets [llength $touched]]
close $handle
puts [exec cat $report.summary]
