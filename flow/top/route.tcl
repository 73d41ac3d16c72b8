# -----------------------------------------------------------------------------
# route.tcl : top detailed route, fill and the routed netlist
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl

read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

source $hooks/repair_options.tcl

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -top_routing_layer $top_layer -output_drc $build_dir/route.drc.rpt -verbose 1]
source $hooks/route_options.tcl
file delete $build_dir/route.stop

detailed_route {*}$route_options

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# The extracted tree comes out faster than its estimate, which moves the mean
# arrival that the port budgets count from, so the constraints are read again
# on extracted wires before hold is repaired. The repair's own parasitics read
# hold about 3 ps better than the final extraction, so it aims at 8 ps to
# keep the top's 5 ps at FF.
set rules $platform/rcx_patterns.rules
set hold_margin 8

# Extraction refuses a layout with shorts. Where the router leaves some, they
# stand in route.drc.rpt and the summary, and extraction keeps its result
# for the other nets, so that the stage still reaches a database.
set extract_options [list -ext_model_file $rules]
set handle [open $build_dir/route.drc.rpt]
set routed_violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$routed_violations} {
  puts "route.tcl: $routed_violations router violations left, extracted despite them"
}

source $hooks/extract.tcl
read_sdc $sdc_func

# Sign-off's extraction read two output-mouth nets 11% slower than this one
# (348 ps against 313 ps at SS, limit 320 ps), so the repair works to a
# slew limit 15% under the libraries' and keeps 10% margin below that.
set routed_slew_limit 272
set slew_margin       10
set_max_transition $routed_slew_limit [current_design]

# The enable's tree gets its slews only with the case analysis taken off,
# as in the global route stage.
unset_case_analysis [get_ports scan_en]

source $hooks/routed_repair.tcl

# ASAP7 carries no antenna rules, so this reports zero unless the
# technology LEF gains them.
check_antennas -report_file $build_dir/route.antenna.rpt

write_db $build_dir/route.odb

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only, because decap cells dropped in after routing can break
# spacing to the wires beside them. Gaps next to SLVT cells take SLVT fillers,
# so both flavors are offered.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The router's patches are lost on extraction, so the final database is
# written first.
write_db  $build_dir/final.odb
write_def $build_dir/final.def

# -----------------------------------------------------------------------------
# Routed netlist
# -----------------------------------------------------------------------------

# Taps and fill have no function, so they stay out of the netlist. The
# database is not written again after this.
set block [ord::get_db_block]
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

set violations 0
if {[file exists $build_dir/route.drc.rpt]} {
  set handle [open $build_dir/route.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

set handle [open $report.summary w]
puts $handle [format "%-16s %10.1f" wns_ps      [expr {min(0.0, [sta::worst_slack -max])}]]
puts $handle [format "%-16s %10.1f" tns_ps      [sta::total_negative_slack -max]]
puts $handle [format "%-16s %10.1f" worst_ps    [sta::worst_slack -max]]
puts $handle [format "%-16s %10.1f" hold_ps     [sta::worst_slack -min]]
puts $handle [format "%-16s %10d"   drc_markers $violations]
close $handle

set stage final
source flow/common/clock_report.tcl
source flow/top/clock_targets.tcl
