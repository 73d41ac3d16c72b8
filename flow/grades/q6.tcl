# -----------------------------------------------------------------------------
# q6.tcl : settings of the six-row derivative, read after a level's own
# -----------------------------------------------------------------------------

# The derivative q6 is the engine at ROWS = 6 with its own modules, outlines,
# pins and floorplan. It starts from the low-power base's recipe.
set new_outline 1

if {$design eq "attn_tile"} {
  set design attn_tile_q6
}
if {$design eq "mushroom_attn"} {
  set design      mushroom_attn_q6
  set tile_design attn_tile_q6
  if {![info exists ::env(TILE_VIEWS)]} { set tile_views build/attn_tile_q6/views }
}

# -----------------------------------------------------------------------------
# Tile floorplan
# -----------------------------------------------------------------------------

# The core is sized as in the product, from the synthesized area with flops
# at their scan twins. Repair and taps add about 3% and the spare islands
# about 1% more, and the utilization check counts both.
if {$design eq "attn_tile_q6"} {
  set utilization      0.58
  set placement_growth 1.03
  set aspect           1.46
}

# The RTL freeze fixed the tile's outline at 78.894 x 114.210 um (run record
# q6_first_pass), which the top's floorplan and the limits follow. Later
# RTL changes for power keep it.
if {$design eq "attn_tile_q6"} {
  set frozen_outline {78.894 114.210}
}

# -----------------------------------------------------------------------------
# Top floorplan
# -----------------------------------------------------------------------------

# The codes banks are 256x64 macros, as tall as the bias replicas and twice
# as wide. The eight small macros stand in one row across the middle of the
# band, in pairs that face a shared channel with their pins (MY on the west,
# R0 on the east), the codes pair second from the west. Stacked two high in
# four columns, as first planned, they left the horizontal traffic between
# the center and the tiles only M6 across 91 um of the band, and the first
# global route overflowed there by 19,587 tracks (run record q6_first_pass).
# In one row they leave strips of about 29 um above and below for it.
if {$design eq "mushroom_attn_q6"} {
  set small_sram_masters {fakeram7_256x32 fakeram_256x64}
  set macros [macro_views]

  set center_columns {
    {MY {u_gather.g_bias[0].u_sram.u_macro}}
    {R0 {u_gather.g_bias[1].u_sram.u_macro}}
    {MY {u_gather.g_codes[0].u_sram.u_macro}}
    {R0 {u_gather.g_codes[1].u_sram.u_macro}}
    {MY {u_gather.g_bias[2].u_sram.u_macro}}
    {R0 {u_gather.g_bias[3].u_sram.u_macro}}
    {MY {u_gather.g_bias[4].u_sram.u_macro}}
    {R0 {u_gather.g_bias[5].u_sram.u_macro}}
  }
  # Pairs stand back to back one macro step apart, so that the snap to the
  # step never overlaps them.
  set codes_channel 8.64
  set center_gaps [list $center_channel $macro_step_x $codes_channel $macro_step_x \
    $center_channel $macro_step_x $center_channel 0]
  set center_offset [expr {($band_height - 42.0) / 2}]

  # Load and output pin registers with the wait flops that sample each
  # port's event beside them, and out_ready's gates in the north mouth, as
  # in the low-power base
  set mouth_registers [list \
    load_mouth   south [concat [lindex $mouth_registers 2] {u_load.load_wait*}] \
    output_mouth north [concat [lindex $mouth_registers 5] {u_out.output_wait*}]]
  set mouth_cones {output_mouth out_ready}

  # Hand-off constraints for every corner (views.tcl)
  set corner_constraints 1
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The low-power base's choices: smallest scan flops and clock gates, slack
# over a margin given back to power, power priced beside area, dense
# placement, wide leaf clusters in the tile and port buffers only on the
# scan outputs there
set extra_dont_use {
  SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*
  ICGx2p67DC_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4_ASAP7_75t_* ICGx4DC_ASAP7_75t_*
  ICGx5_ASAP7_75t_* ICGx5p33DC_ASAP7_75t_* ICGx6p67DC_ASAP7_75t_* ICGx8DC_ASAP7_75t_*
}
set recovery_margin 12
set power_weight    2
set density         0.88

if {$design eq "attn_tile_q6"} {
  set power_tree_options {-sink_clustering_size 30 -sink_clustering_max_diameter 40}
  set output_buffers     0
  set buffered_outputs   {scan_out[*]}
  set output_buffer_cell BUFx2_ASAP7_75t_L
}

# -----------------------------------------------------------------------------
# Spare islands
# -----------------------------------------------------------------------------

# A grid of 4 x 5 islands over the tile's core keeps every point of it
# within 15 um of one (3 x 5 would leave 17 um).
set tile_grid {4 5}

# Each island's box (width in um and rows) is kept free of cells and of M2
# wires from the grid stage until the islands go in after routing, so that
# every island lands within a few um of its center. An island's cells take
# 6.75 um of row, and the box has 8.64.
set spare_reserve {2.16 4}

# The top's islands in um: three beside the register block, one at each
# channel mouth, eight along the band's south edge and six along its north
# edge, one in each K/V channel, two in the center logic and one in each gap
# beside the center's macros.
set top_islands {
  7     190    7     150    20    213
  167.75 32   167.75 303
  40  120.5   80  120.5   120 120.5   160 120.5   200 120.5   250 120.5   290 120.5   325 120.5
  60  213.5   110 213.5   160 213.5   230 213.5   280 213.5   325 213.5
  36.9 167    84.8 167    261.1 167   309 167
  163 150     163 190     118 167     228 167
}
