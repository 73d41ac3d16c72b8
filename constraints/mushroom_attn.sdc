# -----------------------------------------------------------------------------
# mushroom_attn.sdc : top clocks, variation, ports and crossings
# -----------------------------------------------------------------------------

# The mode files set mode (func or shift) and source this file from the
# project root. The period of core_clk in func mode is core_period in ps:
# 1176 for the 850 MHz product, which is the default, and 1050 for the 950
# MHz grade g950, whose mode files set it first. The port budgets keep their
# absolute times in every grade; the bounds of the resets and the crossing
# are one period of core_clk and follow it.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {![info exists core_period]} { set core_period 1176 }
create_clock -name core_clk -period [dict get [list func $core_period shift 10000] $mode] [get_ports core_clk]
create_clock -name cfg_clk  -period 10000                                 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM macros have a typical view only, so their arcs take 10% on both
# sides in place of the cells' 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

# scan_en selects the scan input of every flop and opens every clock gate.
# Each mode holds it at its own value so that only that mode's paths are timed.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

# The timing views are written with port_drivers set to 0, because the
# model would otherwise count the clock driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# -----------------------------------------------------------------------------
# core_clk ports
# -----------------------------------------------------------------------------

# Budgets in ps outside the block, by mode: func, then shift
set core_ports {
  load    {600 4000} {ld_valid ld_tag[*] ld_data[*]}  {ld_ready}
  output  {500 4000} {out_ready}                       {out_valid out_data[*]}
  control {450 4000} {ctl_start}                       {ctl_done ctl_stall}
}
foreach {interface budgets inputs outputs} $core_ports {
  set budget [lindex $budgets [expr {$mode eq "shift"}]]
  set_input_delay  {*}$core_outside -max $budget [get_ports $inputs]
  set_input_delay  {*}$core_outside -min 0       [get_ports $inputs]
  set_output_delay {*}$core_outside -max $budget [get_ports $outputs]
  set_output_delay {*}$core_outside -min 0       [get_ports $outputs]
}

# -----------------------------------------------------------------------------
# cfg_clk ports
# -----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay  {*}$cfg_outside -min 0    $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0    $reg_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 35 shift on core_clk and chain 36 on cfg_clk. In func mode the
# scan inputs and outputs carry no data, but the SI checks and the chain ends
# stay timed, with the control budget on core_clk.
set scan_budget [dict get {func 450 shift 4000} $mode]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in  [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out

set_input_delay  {*}$cfg_outside -max 4000 [get_ports {scan_in[36]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {scan_in[36]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_out[36]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset pin feeds only the first stage of its own synchronizer. The edge
# may come at any time, so the pins get an arrival on no clock, the wire to
# that stage is bounded by one core_clk period and has no hold check.
set reset_pins [get_ports {core_rst_n cfg_rst_n}]
set_input_delay 0 $reset_pins
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# -----------------------------------------------------------------------------
# Register port crossing
# -----------------------------------------------------------------------------

# The request level and the held write, address and data registers of the
# cfg side are read in core_clk only after the request has passed its
# synchronizer, and they stay still until the handshake ends. Their paths
# into core_clk are bounded by one core_clk period, without a hold check.
set cfg_held [get_cells {
  u_reg_cfg.cfg_req*
  u_reg_cfg.cfg_write*
  u_reg_cfg.cfg_addr*
  u_reg_cfg.cfg_wdata*
}]
set_max_delay $core_period -ignore_clock_latency -from $cfg_held -to [get_clocks core_clk]
set_false_path -hold -from $cfg_held -to [get_clocks core_clk]

# The acknowledge level and the held read data of the core side are read in
# cfg_clk only after the acknowledge has passed its synchronizer, and they
# stay still until the handshake ends. The same bound applies.
set core_held [get_cells {
  u_regs.core_ack*
  u_regs.core_rdata*
}]
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks cfg_clk]
set_false_path -hold -from $core_held -to [get_clocks cfg_clk]
