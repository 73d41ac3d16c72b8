# -----------------------------------------------------------------------------
# cts.tcl : clock tree, timing repair and legalization
# -----------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/common/corners.tcl

read_db $build_dir/place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

# -----------------------------------------------------------------------------
# Input buffers
# -----------------------------------------------------------------------------

# Control inputs such as kv_valid and core_rst_n fan straight into logic, and
# every switching port needs a buffer of its own.
buffer_ports -inputs

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The platform prices clock wires at about 51 ohm/um, while the tree's
# upper levels are routed on M5 at 19. Estimating with M5 keeps the tree
# from being built for wires slower than it will get.
set_wire_rc -clock -layer M5

# Targets at SS, in ps. The 48 ps slew aim leaves room for the routed wires
# under the 60 ps limit, which is read at TT and is easier there.
set tree_buffers  {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer   BUFx12f_ASAP7_75t_L
set tree_skew     60
set tree_slew     48

set tree_options [list -root_buf $root_buffer -buf_list $tree_buffers]
source $hooks/tree_options.tcl
if {[info exists power_tree_options]} { lappend tree_options {*}$power_tree_options }
clock_tree_synthesis {*}$tree_options

# Port budgets count from the mean clock arrival, so the constraints are read
# again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_func

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

source flow/common/scan_reorder.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold inside the tile reads 4 to 6 ps worse when the tile is timed flat at
# the top, so hold is repaired to 10 ps at FF.
set hold_margin 10

repair_design
repair_timing -setup
recover_power
set hold_options {}
source $hooks/hold_options.tcl
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use [get_lib_cells $hold_delay_cells]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
check_placement

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set stage cts
source flow/common/placed_report.tcl
source flow/common/clock_report.tcl
