# -----------------------------------------------------------------------------
# gplace.tcl : global placement and scan stitching
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top).

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_db $build_dir/pdn.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------

# Repair is left to the settled placement, because buffers chosen on the
# placer's rough early stages came out more than twice as many at the top.
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/common/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Placement with the chains
# -----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $density -keep_resize_below_overflow 0
detailed_placement

write_db  $build_dir/gplace.odb
write_def $build_dir/gplace.def
