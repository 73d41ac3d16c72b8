# -----------------------------------------------------------------------------
# lp.tcl : settings of the low-power base, read after a level's own
# -----------------------------------------------------------------------------

# The low-power base implements revision 2 at the product's period, so it
# reads the product's mode files. Like a speed grade, it keeps the released
# outlines, pins, tile and macro places and power grid.
set sdc_func  constraints/$design.func.sdc
set sdc_shift constraints/$design.shift.sdc

if {$design eq "attn_tile" && [info exists ::env(RELEASED_TILE_VIEW)]} {
  set released_view $::env(RELEASED_TILE_VIEW)
}
if {$design eq "mushroom_attn" && [info exists ::env(RELEASED_TOP_LAYOUT)]} {
  set released_layout $::env(RELEASED_TOP_LAYOUT)
}

# The top is laid out afresh from the RTL of revision 2, whose wait flops
# sample each port's event beside its pin register, as in the g950 grade.
if {$design eq "mushroom_attn"} {
  set mouth_registers [list \
    load_mouth   south [concat [lindex $mouth_registers 2] {u_load.load_wait*}] \
    output_mouth north [concat [lindex $mouth_registers 5] {u_out.output_wait*}]]
  set mouth_cones {output_mouth out_ready}
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Flops stay at the smallest scan flop, and clock gates at the two smallest.
# An SDFHx4 draws about three times the clock power of an SDFHx1 at every
# edge, and an ICGx8DC about four times an ICGx1, while a buffer behind a
# weak cell switches with its data or drives the same branch.
set extra_dont_use {
  SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_*
  ICGx2p67DC_ASAP7_75t_* ICGx3_ASAP7_75t_* ICGx4_ASAP7_75t_* ICGx4DC_ASAP7_75t_*
  ICGx5_ASAP7_75t_* ICGx5p33DC_ASAP7_75t_* ICGx6p67DC_ASAP7_75t_* ICGx8DC_ASAP7_75t_*
}

# Setup slack beyond this margin in ps goes back to power after each setup
# repair before routing.
set recovery_margin 12

# Placement and repair price power beside area: 1% of power is worth 2% of
# area.
set power_weight 2

# Cells are placed at 88% density instead of 66% in the tile and 62% at the
# top: spread evenly over the free rows they stretched every net, and wire
# is most of the capacitance that a net switches.
set density 0.88

# The tile's leaf clusters take up to 30 sinks over 40 um, against the tree
# builder's default of fewer and closer ones, which cut the tree's buffers
# and leaf wire. Only the scan outputs keep port buffers, which sign-off
# asks for where a port meets a register: a buffer on every data output drew
# power at every toggle of its data, and the port budgets are met without.
if {$design eq "attn_tile"} {
  set power_tree_options {-sink_clustering_size 30 -sink_clustering_max_diameter 40}
  set output_buffers     0
  set buffered_outputs   {scan_out[*]}
  set output_buffer_cell BUFx2_ASAP7_75t_L
}
