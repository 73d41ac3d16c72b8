# -----------------------------------------------------------------------------
# attn_tile.sdc : tile clock, variation and port budgets
# -----------------------------------------------------------------------------

# The mode files set mode (func or shift) and source this file from the
# project root. The period of core_clk in func mode is core_period in ps:
# 1176 for the 850 MHz product, which is the default, and 1050 for the 950
# MHz grade g950, whose mode files set it first.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

if {![info exists core_period]} { set core_period 1176 }
set period [dict get [list func $core_period shift 10000] $mode]

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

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
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Every data port meets a band register one wire hop away. In func mode the
# outside gets 45% of the period (529 ps at 1176 ps, 473 ps at 1050 ps) for
# that register, its wire and the repeaters in the channel, and the tile
# keeps 55% for its own input and output registers, which stand at the inner
# edge. Shift mode gives 4 ns.
set budget [dict get [list func [expr {round(0.45 * $core_period)}] shift 4000] $mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set kv_inputs        [get_ports {kv_valid kv_first kv_k[*] kv_v[*]}]
set q_inputs         [get_ports {q_valid q_row[*] q_data[*]}]
set broadcast_inputs [get_ports {bc_weight[*] bc_shift[*] bc_copy}]
set readout_inputs   [get_ports {acc_rd_valid acc_rd_row[*] acc_rd_dim[*]}]
set control_inputs   [get_ports {core_rst_n scan_in[*]}]

set score_outputs    [get_ports {ps_score[*] nan_seen}]
set readout_outputs  [get_ports {acc_rd_data[*]}]
set scan_outputs     [get_ports {scan_out[*]}]

foreach inputs [list $kv_inputs $q_inputs $broadcast_inputs $readout_inputs $control_inputs] {
  set_input_delay {*}$outside -max $budget $inputs
  set_input_delay {*}$outside -min 0       $inputs
}

foreach outputs [list $score_outputs $readout_outputs $scan_outputs] {
  set_output_delay {*}$outside -max $budget $outputs
  set_output_delay {*}$outside -min 0       $outputs
}
