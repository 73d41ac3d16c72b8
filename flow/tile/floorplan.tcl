# -----------------------------------------------------------------------------
# floorplan.tcl : tile outline, rows, pins, taps and scan flops
# -----------------------------------------------------------------------------

source flow/tile/settings.tcl
source flow/common/libraries.tcl

read_verilog $build_dir/synth.v
link_design $design
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Flops count at the area of their scan twins, which they become below.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavor]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]

set core_area   [expr {$cell_area * $placement_growth / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# A speed grade keeps the released outline, read from the SIZE of the
# released view (released_view in its settings), so that it drops into the
# top's floorplan unchanged. The core keeps its margin inside it. A
# derivative (new_outline in its settings) is sized here like the product.
if {$grade ne "" && ![info exists released_view] && ![info exists new_outline]} {
  error "floorplan.tcl: grade $grade has no released outline to keep"
}
# A derivative past its RTL freeze keeps the outline of the freeze
# (frozen_outline in its settings, width and height in um), which its
# limits hold as a goal.
if {[info exists released_view] || [info exists frozen_outline]} {
  if {[info exists released_view]} {
    set handle [open $released_view]
    set text [read $handle]
    close $handle
    set pattern [format {\nMACRO %s\n.*?\n\s*SIZE (\S+) BY (\S+) ;} $design]
    if {![regexp $pattern $text -> die_width die_height]} {
      error "floorplan.tcl: no SIZE of $design in $released_view"
    }
  } else {
    lassign $frozen_outline die_width die_height
  }
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error "floorplan.tcl: the released outline leaves a core of $length um, off the $step um grid"
    }
  }
  puts "floorplan.tcl: outline of [expr {[info exists released_view] ? $released_view : {the RTL freeze}}]"
}

puts [format "floorplan.tcl: cells %.1f um2 (scan), core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

source flow/common/pins.tcl

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# The constraints are read once the swap has made the scan flops.
read_sdc $sdc_func

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
