# -----------------------------------------------------------------------------
# grt.tcl : top global route and repair on routed estimates
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

source $hooks/repair_options.tcl

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M2 and M3 carry the cells' pin access, so they are given less of their
# capacity than the upper layers.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

global_route -verbose -congestion_report_file $build_dir/grt.congestion.rpt

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------

# Setup repair may not take out buffers, since those it removed were the
# hold buffers of the tree stage.
set hold_margin 5

# Slews came out up to 9% over their limit at sign-off after a repair
# without margin, so 10% is kept in hand. 20% crowded the output mouth
# until its nets shorted.
set slew_margin 10

# Case analysis holds scan_en in both modes, and the timer then gives its
# tree no slew at all. Sign-off reads the slews regardless (325 ps on a leaf
# of 38 enable pins), so the enable is taken free for the repair.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_buffer_removal
recover_power
set hold_options {}
source $hooks/hold_options.tcl
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
global_route -end_incremental

check_placement

write_db  $build_dir/grt.odb
write_def $build_dir/grt.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report $build_dir/grt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt

set handle [open $report.summary w]
puts $handle [format "%-16s %10.1f" wns_ps   [expr {min(0.0, [sta::worst_slack -max])}]]
puts $handle [format "%-16s %10.1f" tns_ps   [sta::total_negative_slack -max]]
puts $handle [format "%-16s %10.1f" worst_ps [sta::worst_slack -max]]
puts $handle [format "%-16s %10.1f" hold_ps  [sta::worst_slack -min]]
close $handle

set stage grt
source flow/common/clock_report.tcl
source flow/top/clock_targets.tcl
