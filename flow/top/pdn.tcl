# -----------------------------------------------------------------------------
# pdn.tcl : top grid from M1 to the M9 mesh
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl

read_db $build_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# Middle channels: the pitch leaves one M5 pair in each, near its east side,
# so the rails at the west side fed their port mouths over 9 um of M2 and
# dropped 4.1%. Extra pairs split the channel into short spans.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set tile_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_design} { continue }
  set box [$inst getBBox]
  lappend tile_columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set tile_columns [lsort -unique -real -index 0 $tile_columns]
lassign [lindex $grid_straps 0] layer width spacing
foreach west [lrange $tile_columns 0 end-1] east [lrange $tile_columns 1 end] {
  set gap_west [lindex $west 1]
  set gap_east [lindex $east 0]
  if {$gap_east - $gap_west < $min_strapped_channel} { continue }
  foreach share $channel_strap_shares {
    set offset [expr {$gap_west + $share * ($gap_east - $gap_west) - [ord::dbu_to_microns [$core xMin]]}]
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -offset $offset -pitch [expr {$gap_east - $gap_west}] -number_of_straps 1
    puts [format "pdn.tcl: extra %s pair at x = %.3f um" $layer [expr {$gap_west + $share * ($gap_east - $gap_west)}]]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# Tiles: their M6 straps are the supply pins and meet the M7 straps above.
define_pdn_grid -name tiles -macro -cells $tile_design -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6]

# SRAMs: M5 straps across their M4 rails, up to the band's M6 straps.
define_pdn_grid -name srams -macro -cells [concat $kv_sram_master $small_sram_masters] \
  -voltage_domains CORE -halo $sram_grid_halo
lassign $sram_straps layer width spacing pitch offset
add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Room for spare islands, where the settings ask for it
if {[info exists spare_reserve]} { set spare_level top; source flow/spares/reserve.tcl }

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
