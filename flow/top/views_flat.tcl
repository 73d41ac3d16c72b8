# -----------------------------------------------------------------------------
# views_flat.tcl : top timing model on the flat netlist at one corner
# -----------------------------------------------------------------------------

# Environment: CORNER, HANDOFF (the output folder), DESIGN and TILE_DESIGN
# (module names), SDC (the functional constraints), TOP_NETLIST,
# TILE_NETLIST, TOP_SPEF and TILE_SPEF (sign-off's netlists and parasitics
# of this corner). The model replaces the one that views.tcl wrote with the
# tile's views, since a tile model's clock-to-output at the scan outputs
# lay up to 2.6 ps off flat timing at FF.

set corner $::env(CORNER)
set design $::env(DESIGN)
set tile_design $::env(TILE_DESIGN)
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC} {
  if {![file readable $::env($name)]} { error "views_flat.tcl: $name $::env($name) is missing" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design

set tiles [get_cells -quiet -filter "ref_name == $tile_design" *]
if {[llength $tiles] != 8} { error "views_flat.tcl: [llength $tiles] tile instances linked, not 8" }
source $::env(FLOW_HOOKS)/timer_options.tcl

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set port_drivers 0
read_sdc $::env(SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(HANDOFF)/${design}_$corner.lib
