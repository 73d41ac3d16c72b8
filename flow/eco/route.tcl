# -----------------------------------------------------------------------------
# route.tcl : detailed route of the touched nets, fill and netlist
# -----------------------------------------------------------------------------

source flow/eco/settings.tcl
source flow/top/corners.tcl
source flow/eco/cells.tcl
source flow/eco/legalize.tcl
source flow/eco/scan.tcl

read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $hooks/repair_options.tcl

set block [ord::get_db_block]
set touched [lmap net [touched_nets $block] { $net getName }]
if {![llength $touched]} { error "route.tcl: no touched nets" }
puts "route.tcl: [llength $touched] touched nets to route"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Nets with wires keep them and give way last, so the router routes the
# touched nets on their guides around them. Only the first route holds
# them. The few nets of the routed repair cross the north mouth's neck, and
# with every wire held there the second route did not close.
proc route_options {held_nets} {
  set build_dir $::build_dir
  set top_layer [lindex [split $::signal_layers -] 1]
  set route_options [list -top_routing_layer $top_layer -output_drc $build_dir/route.drc.rpt -verbose 1]
  source $::hooks/route_options.tcl
  source $::hooks/eco_route_options.tcl
  return $route_options
}

set held [lmap net [$block getNets] {
  expr {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ? [continue] : [$net getName]}
}]
puts "route.tcl: [llength $held] nets with wires held"
file delete $build_dir/route.stop

detailed_route {*}[route_options $held]

set open [lmap name $touched { expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]} }]
if {[llength $open]} { error "route.tcl: [llength $open] touched nets have no wire, such as [lindex $open 0]" }

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# As in the top's route stage: slews to a limit 15% under the libraries'
# with 10% in hand, and hold to its margin, at released ends too, since the
# new sinks come later on their clock leaves. Released cells stay as they
# are; repair buffers the new nets and the nets of the ends that miss, which
# are then routed again.
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
source $hooks/extract.tcl
read_sdc $sdc_func
set_max_transition $eco_routed_slew_limit [current_design]
puts [format "route.tcl: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF after the first route" \
  [sta::worst_slack -corner SS -max] [sta::worst_slack -corner SS -min] [sta::worst_slack -corner FF -min]]

set before [net_pins $block]
foreach inst [$block getInsts] {
  if {[is_released $inst]} { $inst setDoNotTouch 1 }
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]
set hold_options {}
source $hooks/hold_options.tcl
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_routed_hold_margin {*}$hold_options
set_dont_use [get_lib_cells $hold_delay_cells]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
legalize_new route.tcl $block
global_route -end_incremental

set changed [changed_nets $block $before]
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route.tcl: [llength $changed] nets changed by the repair"

if {[llength $changed]} {
  detailed_route {*}[route_options {}]
  set open [lmap net $changed { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
  if {[llength $open]} { error "route.tcl: [llength $open] repaired nets have no wire, such as [lindex $open 0]" }
}

set handle [open $build_dir/route.drc.rpt]
set routed_violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route.tcl: $routed_violations router violations left"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The top's own fill, laid only into the gaps that the ECO left
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

lassign [report_changes route.tcl $block] added removed moved resized
if {[llength $moved] || [llength $resized]} {
  error "route.tcl: released cells moved ([llength $moved]) or resized ([llength $resized])"
}

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# -----------------------------------------------------------------------------
# Routed netlist
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/final.v

# -----------------------------------------------------------------------------
# Reports on extracted wires
# -----------------------------------------------------------------------------

source $hooks/extract.tcl
read_sdc $sdc_func

set report $build_dir/final
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt

set handle [open $report.summary w]
puts $handle [format "%-16s %10.1f" wns_ps      [expr {min(0.0, [sta::worst_slack -max])}]]
puts $handle [format "%-16s %10.1f" worst_ps    [sta::worst_slack -max]]
puts $handle [format "%-16s %10.1f" hold_ps     [sta::worst_slack -min]]
foreach corner $corners {
  puts $handle [format "%-16s %10.1f" setup_${corner}_ps [sta::worst_slack -corner $corner -max]]
  puts $handle [format "%-16s %10.1f" hold_${corner}_ps  [sta::worst_slack -corner $corner -min]]
}
dict for {figure value} [eco_timing $block $report] {
  puts $handle [format "%-16s %10.1f" eco_$figure $value]
}
puts $handle [format "%-16s %10d"   drc_markers  $routed_violations]
puts $handle [format "%-16s %10d"   touched_nets [llength $touched]]
puts $handle [format "%-16s %10d"   added        [llength $added]]
puts $handle [format "%-16s %10d"   removed      [llength $removed]]
close $handle
puts [exec cat $report.summary]

set stage final
source flow/common/clock_report.tcl
source flow/top/clock_targets.tcl
