# -----------------------------------------------------------------------------
# settings.tcl : top outline, band, layers, pins, grid and placement
# -----------------------------------------------------------------------------

set design    mushroom_attn
set build_dir build/mushroom_attn
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# Commands and options of the layout tool's own stand in these hooks
set hooks $::env(FLOW_HOOKS)

set tile_design attn_tile
if {[info exists ::env(TILE_MODULE)]} { set tile_design $::env(TILE_MODULE) }
set tile_views build/$tile_design/views
if {[info exists ::env(TILE_VIEWS)]} { set tile_views $::env(TILE_VIEWS) }

# A speed grade (GRADE in the environment, such as g950) has mode files of
# its own, which set its period of core_clk, and settings of its own, read
# after these.
set grade ""
if {[info exists ::env(GRADE)]} { set grade $::env(GRADE) }
set sdc_func  constraints/mushroom_attn[expr {$grade eq "" ? "" : "_$grade"}].func.sdc
set sdc_shift constraints/mushroom_attn[expr {$grade eq "" ? "" : "_$grade"}].shift.sdc

# SRAM masters: the K/V banks, and the codes and bias macros, which hang on
# the register tree
set kv_sram_master     fakeram_256x128
set small_sram_masters {fakeram7_256x32}

# Macros read beside the cells; the tile views follow the corner in use
proc macro_views {} {
  global kv_sram_master small_sram_masters tile_views tile_design corner
  set views {}
  foreach master [concat $kv_sram_master $small_sram_masters] {
    lappend views [dict create lef $::env(FLOW_HOME)/platforms/asap7/lef/$master.lef \
                               lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$master.lib]
  }
  lappend views [dict create lef $tile_views/$tile_design.lef \
                             lib $tile_views/${tile_design}_[expr {[info exists corner] ? $corner : "SS"}].lib]
  return $views
}
set macros [macro_views]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Four tiles stand above the band in R0 and four below it in MX, so that
# every tile's pin edge faces the band. Columns run west to east.
set tile_rows {
  upper R0 {0 1 4 5}
  lower MX {2 3 6 7}
}

# The middle channels carry the output port (north) and the load port
# (south). The side channels carry only the grid, so they stay narrow. Tile
# columns are snapped down to the macro step, so no channel grows past the
# value given here.
set edge_margin    2.16
set side_channel   2.16
set middle_channel 12.096
set band_height    100.44
set max_aspect     1.25
set max_channel    12.0
set site           asap7sc7p5t

# Macros go on multiples of these steps in um, so that their pins meet the
# top's M4 and M5 tracks and their edges meet the rows.
set macro_step_x 0.432
set macro_step_y 2.16

# -----------------------------------------------------------------------------
# Band
# -----------------------------------------------------------------------------

# West to east: register port, crossing and reset logic, the K/V macros of
# dims 0-15, the center with the codes and bias macros, the K/V macros of
# dims 16-31. Each K/V pair faces one channel with its pins (MY on the west,
# R0 on the east), where the bank multiplexer and the launch registers sit.
# Slices 0 and 2 hold dims 0-15 of K and V, slices 1 and 3 dims 16-31.
set port_logic_width 10.8
set kv_channel       14.256
set center_channel   6.048
set macro_halo       1.08

# instance name and orientation, west to east
set kv_west {
  {g_bank[0].g_slice[0].u_sram.u_macro MY}
  {g_bank[1].g_slice[0].u_sram.u_macro R0}
  {g_bank[0].g_slice[2].u_sram.u_macro MY}
  {g_bank[1].g_slice[2].u_sram.u_macro R0}
}
set kv_east {
  {g_bank[0].g_slice[1].u_sram.u_macro MY}
  {g_bank[1].g_slice[1].u_sram.u_macro R0}
  {g_bank[0].g_slice[3].u_sram.u_macro MY}
  {g_bank[1].g_slice[3].u_sram.u_macro R0}
}

# Codes banks face the center logic from the west, bias replicas from the
# east; the second bias column faces a channel of its own.
set center_columns {
  {MY {u_gather.g_codes[0].u_sram.u_macro u_gather.g_codes[1].u_sram.u_macro}}
  {R0 {u_gather.g_bias[0].u_sram.u_macro  u_gather.g_bias[1].u_sram.u_macro}}
  {R0 {u_gather.g_bias[2].u_sram.u_macro  u_gather.g_bias[3].u_sram.u_macro}}
}
set center_logic_width 25.056

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# edge, then the ports that stand on it
set pin_sides {
  west  {core_clk cfg_clk core_rst_n cfg_rst_n ctl_start ctl_done ctl_stall
         reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
  south {ld_valid ld_tag[*] ld_data[*] ld_ready}
  north {out_valid out_data[*] out_ready}
  east  {scan_en scan_in[*] scan_out[*]}
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M3 M5 M7}

# The pin registers of the load and output ports, as the RTL names them,
# sit in a box at the mouth of their channel, this deep from the die edge.
set mouth_depth 27.0
set mouth_registers {
  load_mouth   south {u_load.mouth_* u_load.ld_ready*}
  output_mouth north {u_out.out_valid* u_out.out_data* u_out.out_last* u_out.skid_*
                      u_out.taken_seen* u_out.block_done*}
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2 follow the band's rows. M5 and M6 straps stay in the
# band, since the tiles block M1 to M6, and M7 straps run over the whole die,
# onto the tiles' M6 pins and the band's M6 straps. M8 and M9 form the mesh
# that carries the supply pins. The SRAMs' M4 rails take M5 straps of their
# own grid. M8 and M9 carry no signals, so their straps are as wide as the
# layers allow, at the pitch of M7: the static drop of the first routed top
# was 4.2% with 1.6 um straps at twice that pitch.
set rail_width 0.018

# layer, width, spacing, pitch and offset in um
set grid_straps {
  {M5 0.120 0.072 10.800 0.300}
  {M6 0.288 0.096 10.800 0.513}
  {M7 0.544 0.096 10.800 1.000}
  {M8 2.000 1.000 10.800 2.000}
  {M9 2.000 1.000 10.800 2.000}
}
set sram_straps {M5 0.120 0.072 2.160 0.300}

# Channels between tile columns at least this wide get M5 pairs of their
# own, at these shares of the channel's width
set min_strapped_channel 6.0
set channel_strap_shares {0.25}

# The SRAM grid keeps this margin, less than the rows' halo, so that the band
# straps still reach the rails beside each macro.
set sram_grid_halo 0.54
set grid_pin_layer M9

# Via pitches that keep the V6 and V8 cuts apart
set cut_pitch {M6 0.078 M8 0.114}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set density 0.62

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The tile chains (0 to 31) pass straight through the top.
set scan_chains {
  {scan_in[32] scan_out[32] core_clk}
  {scan_in[33] scan_out[33] core_clk}
  {scan_in[34] scan_out[34] core_clk}
  {scan_in[35] scan_out[35] core_clk}
  {scan_in[36] scan_out[36] cfg_clk}
}

# No chain may end on the first stage of a synchronizer.
set chain_end_exclude {*sync.stage1*}

# Chains are put in order of falling clock arrival once the tree stands,
# in bands of this width in ps at SS, so that no hop is clocked much later
# at its end than at its start.
set scan_arrival_band 8.0

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

if {$grade ne ""} { source flow/grades/$grade.tcl }

# -----------------------------------------------------------------------------
# Released pins
# -----------------------------------------------------------------------------

# The pin placer's choice follows the netlist, so a top laid out afresh
# takes its die and every signal pin from the released layout that
# RELEASED_TOP_LAYOUT names, and keeps the pins of the released block (make
# sets it for every product top).
if {$design eq "mushroom_attn" && [info exists ::env(RELEASED_TOP_LAYOUT)] && $::env(RELEASED_TOP_LAYOUT) ne ""} {
  set released_layout $::env(RELEASED_TOP_LAYOUT)
}
