# -----------------------------------------------------------------------------
# settings.tcl : tile outline, layers, pins, grid and placement
# -----------------------------------------------------------------------------

set design    attn_tile
set build_dir build/attn_tile
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# Commands and options of the layout tool's own stand in these hooks
set hooks $::env(FLOW_HOOKS)

# A speed grade (GRADE in the environment, such as g950) has mode files of
# its own, which set its period of core_clk, and settings of its own, read
# after these.
set grade ""
if {[info exists ::env(GRADE)]} { set grade $::env(GRADE) }
set sdc_func  constraints/attn_tile[expr {$grade eq "" ? "" : "_$grade"}].func.sdc
set sdc_shift constraints/attn_tile[expr {$grade eq "" ? "" : "_$grade"}].shift.sdc

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core is sized from the synthesized cell area with every flop counted as
# its scan twin. Placement repair and taps add about 3% on top, and the
# result must land at 58% after placement.
set utilization      0.58
set placement_growth 1.03
set aspect           1.47
set core_margin      1.08
set site             asap7sc7p5t

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every pin stands on the south edge, which faces the band. Lower-row tiles
# are MX copies, so the same edge faces north there. Groups run west to east,
# with the partial scores, the clock and the broadcast in the middle.
set pin_edge   south
set pin_layer  M5
set pin_pitch  0.096
set pin_groups {
  {scan_en scan_in[*]}
  {kv_valid kv_first kv_k[*] kv_v[*]}
  {q_valid q_row[*] q_data[*]}
  {ps_score[*]}
  {core_clk}
  {bc_copy bc_weight[*] bc_shift[*]}
  {acc_rd_valid acc_rd_row[*] acc_rd_dim[*] acc_rd_data[*]}
  {nan_seen core_rst_n scan_out[*]}
}

# Groups, counted from 0, that must straddle the middle of the edge
set middle_groups {3 4 5}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. M5 straps tie them to the M6 straps,
# which are the block's supply pins and take the top's M7 straps.
set rail_width  0.018

# layer, width, spacing, pitch and offset in um
set grid_straps {
  {M5 0.120 0.072 5.400 0.300}
  {M6 0.288 0.096 5.400 0.513}
}
set grid_pin_layer M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set density 0.66

# Every output gets a buffer at its pin, so that the top sees a strong
# driver on the long hop to the band instead of the register itself.
set output_buffers 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# scan input, scan output and the clock of the flops that the chain takes
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
  {scan_in[2] scan_out[2] core_clk}
  {scan_in[3] scan_out[3] core_clk}
}

# No chain may end on these registers.
set chain_end_exclude {}

# Chains are put in order of falling clock arrival once the tree stands,
# in bands of this width in ps at SS, so that no hop is clocked much later
# at its end than at its start.
set scan_arrival_band 8.0

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

if {$grade ne ""} { source flow/grades/$grade.tcl }
