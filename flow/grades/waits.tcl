# -----------------------------------------------------------------------------
# waits.tcl : settings of the 850 MHz tops with wait counters
# -----------------------------------------------------------------------------

# Read after a level's own. The tops of revision 1 and later at the
# product's period read the product's mode files, and like every product
# top they keep the released die and pins (flow/top/settings.tcl).
set sdc_func  constraints/$design.func.sdc
set sdc_shift constraints/$design.shift.sdc

# The wait flops sample each port's event beside its pin register. They join
# the registers held at their mouth, and out_ready's gates to the output
# skid registers, the output multiplexer and the wait flop are held at the
# north mouth as well, as in the g950 grade and the low-power base.
if {$design eq "mushroom_attn"} {
  set mouth_registers [list \
    load_mouth   south [concat [lindex $mouth_registers 2] {u_load.load_wait*}] \
    output_mouth north [concat [lindex $mouth_registers 5] {u_out.output_wait*}]]
  set mouth_cones {output_mouth out_ready}
}
