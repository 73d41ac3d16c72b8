# -----------------------------------------------------------------------------
# g950.tcl : settings of the 950 MHz speed grade, read after a level's own
# -----------------------------------------------------------------------------

# core_clk runs at 1050 ps (952 MHz) by the grade's mode files. The grade
# keeps the released outlines, pins, tile and macro places and power grid,
# so its floorplan reads the released views. RELEASED_TILE_VIEW and
# RELEASED_TOP_LAYOUT in the environment name them (make sets both).

if {$design eq "attn_tile" && [info exists ::env(RELEASED_TILE_VIEW)]} {
  set released_view $::env(RELEASED_TILE_VIEW)
}
if {$design eq "mushroom_attn" && [info exists ::env(RELEASED_TOP_LAYOUT)]} {
  set released_layout $::env(RELEASED_TOP_LAYOUT)
}

# The grade's top is laid out afresh from the RTL of revision 1, whose wait
# flops sample each port's event beside its pin register. They join the
# registers held at their mouth, so that out_ready's fan-out to the skid
# registers, the output multiplexer and the wait flop is placed at the north
# mouth before the rest of the top.
if {$design eq "mushroom_attn"} {
  set mouth_registers [list \
    load_mouth   south [concat [lindex $mouth_registers 2] {u_load.load_wait*}] \
    output_mouth north [concat [lindex $mouth_registers 5] {u_out.output_wait*}]]
}

# out_ready's gates to those registers are held there as well.
set mouth_cones {output_mouth out_ready}
