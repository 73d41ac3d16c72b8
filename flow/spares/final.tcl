# -----------------------------------------------------------------------------
# final.tcl : spliced layout saved, netlist and timing reports
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), BUILD_DIR and DEF_IN (the spliced DEF).

source flow/$::env(LEVEL)/settings.tcl
if {$::env(LEVEL) eq "top"} {
  source flow/top/corners.tcl
} else {
  source flow/common/corners.tcl
}

# The DEF holds no routing layers of the block, so they are set again.
read_def $::env(DEF_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
check_placement

write_db  $build_dir/final.odb
write_def $build_dir/final.def

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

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

set ::clock_tree_built 1
source $platform/setRC.tcl
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
source $hooks/extract.tcl
read_sdc $sdc_func

set report $build_dir/final
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.rpt

set handle [open $report.summary w]
puts $handle [format "%-16s %10.1f" wns_ps   [expr {min(0.0, [sta::worst_slack -max])}]]
puts $handle [format "%-16s %10.1f" tns_ps   [sta::total_negative_slack -max]]
puts $handle [format "%-16s %10.1f" worst_ps [sta::worst_slack -max]]
puts $handle [format "%-16s %10.1f" hold_ps  [sta::worst_slack -min]]
close $handle
