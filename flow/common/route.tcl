# -----------------------------------------------------------------------------
# route.tcl : detailed route, fill and the routed netlist
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top).

source flow/$::env(LEVEL)/settings.tcl
source flow/common/corners.tcl

read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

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
# hold about 3 ps better than the final extraction, so it aims at 14 ps to
# keep 10 ps at FF.
set rules $platform/rcx_patterns.rules
set hold_margin 14

set extract_options [list -ext_model_file $rules]
source $hooks/extract.tcl
read_sdc $sdc_func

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
