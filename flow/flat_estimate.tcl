# -----------------------------------------------------------------------------
# flat_estimate.tcl : placed netlist and estimated parasitics of a level
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), STAGE (a saved database) and OUT (the
# folder for LEVEL.v and LEVEL.spef). This stands in for routing and
# extraction until both levels are routed, so that flat_timing.tcl can run
# on the placed databases.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

set stage $::env(STAGE)
set out   $::env(OUT)
file mkdir $out

read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Parasitics from the placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/$::env(LEVEL).spef

# Netlist without taps and fill, which have no timing view
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $out/$::env(LEVEL).v
