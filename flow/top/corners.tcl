# -----------------------------------------------------------------------------
# corners.tcl : top slow and fast corners with tile views
# -----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF. The tile must be timed by its own
# view at each corner: its SS view at FF would give the slow clock-to-output
# and hide hold misses at the tile pins. The SRAMs have one typical view,
# which serves both corners. Cell choice must follow libraries.tcl.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corners  {SS FF}

set sram_views [lmap master [concat $kv_sram_master $small_sram_masters] {
  dict create lef $platform/lef/$master.lef lib $lib_dir/$master.lib
}]

define_corners {*}$corners

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach view $sram_views {
  read_lef [dict get $view lef]
}
read_lef $tile_views/$tile_design.lef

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
  foreach view $sram_views {
    read_liberty -corner $corner [dict get $view lib]
  }
  read_liberty -corner $corner $tile_views/${tile_design}_$corner.lib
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
