# -----------------------------------------------------------------------------
# libraries.tcl : technology, cell views and corner Liberty
# -----------------------------------------------------------------------------

# Callers may set corner (SS, TT or FF) and macros before sourcing this file.

if {![info exists corner]} { set corner SS }
if {![info exists macros]} { set macros {} }

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

# LVT is read first and sets the units. The RVT buffers are there only for
# the port drivers that the constraints name.
foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]

foreach macro $macros {
  read_lef     [dict get $macro lef]
  read_liberty [dict get $macro lib]
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------

# Flops stay scan flops once swapped, repairs use LVT and SLVT only, and the
# small xp cells stay barred for pin access. That also bars the HB delay
# cells, which placement would otherwise take for plain buffers. Only hold
# repair before routing frees them (corners.tcl).
set_dont_use [get_lib_cells {
  *_ASAP7_75t_R
  DFFHQx4_*  DFFLQx4_*  DFFLQN*  DFFASRHQN*
  DHL*  DLL*
  *x1p*_ASAP7*  *xp*_ASAP7*
}]
