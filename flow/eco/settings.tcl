# -----------------------------------------------------------------------------
# settings.tcl : ECO inputs, placement, clocking and repair
# -----------------------------------------------------------------------------

source flow/top/settings.tcl

# The released top is only read. Every ECO step writes to build_dir.
set released build/mushroom_attn
if {[info exists ::env(RELEASED)]} { set released $::env(RELEASED) }
set released_db $released/final.odb
file mkdir $build_dir

set eco_synth  $build_dir/synth.v
set eco_target $build_dir/target.v
set eco_orders $build_dir/released_chains.txt
set eco_cells  $build_dir/released_cells.txt

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# New registers that sit beside a released one, and the placement group of
# both: the wait flops beside the pin registers of their ports. They are
# placed in this order, the crowded north mouth first. The nets that they
# drive pull on nothing, since their loads belong by the counters.
set eco_beside {
  u_out.output_wait*  u_out.out_valid*  output_mouth
  u_load.load_wait*   u_load.ld_ready*  load_mouth
}

# Nets with more pins than this pull no cell into place
set eco_pull_pins 24

# Input buffer of the ports that only new cells read, as the tree stage chose
set eco_port_buffer BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Clock leaves and scan
# -----------------------------------------------------------------------------

# Each new sink comes later on its leaf and takes hold slack from the
# released flops there. A leaf takes at most eco_leaf_added new flops, or
# its even share where its tree has few leaves, and never more than
# eco_leaf_sinks sinks in all (the most that the tree builder gave a BUFx8
# leaf at the mouths). A flop is clocked from a leaf with a sink within
# eco_leaf_reach um, so that the leaf's wire grows little.
set eco_leaf_sinks 36
set eco_leaf_added 6
set eco_leaf_reach 15.0

# New flops of one chain within this many um of each other form one run
set eco_scan_reach 20.0

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Before routing. Hold and slew margins are the top's. The released paths
# read 35 ps of setup slack at their worst on placement estimates, and the
# new ones are repaired to 30 ps, so that the step from estimates to global
# routes (about 25 ps) leaves them positive.
set eco_setup_margin 30
set eco_hold_margin  5
set eco_slew_margin  10

# On extracted wires, the slew limit and hold margin of the top's route
# stage: sign-off's extraction reads long nets slower than the flow's, and
# the margin keeps 5 ps of hold at FF there. New nets are held to this slew
# limit from the first repair on, so that little changes once routed.
set eco_routed_slew_limit  272
set eco_routed_hold_margin 8

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# Congestion at a port mouth is read in its register box grown by this much
set mouth_window 5.0
