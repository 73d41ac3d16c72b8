# -----------------------------------------------------------------------------
# corners.tcl : slow and fast corners in one session
# -----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF, so both corners are loaded with
# their own Liberty. The timer wants every library tied to a corner once
# several are defined, which libraries.tcl does not do, so the physical views
# and cell choice are read here as well and must follow that file.

if {![info exists macros]} { set macros {} }

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corners  {SS FF}

define_corners {*}$corners

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

foreach macro $macros {
  read_lef [dict get $macro lef]
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------

foreach corner $corners {
  foreach flavor {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]

  # Macros have one typical view, which serves both corners.
  foreach macro $macros {
    read_liberty -corner $corner [dict get $macro lib]
  }
}

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------

set_dont_use [get_lib_cells {
  *_ASAP7_75t_R
  DFFHQx4_*  DFFLQx4_*  DFFLQN*  DFFASRHQN*
  DHL*  DLL*
  *x1p*_ASAP7*  *xp*_ASAP7*
}]

# Hold repair before routing may use the LVT HB delay cells, freed for that
# call alone. A routed run with them placed before global routing routed
# clean, and one cell stood for up to five buffers at the port paths.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
