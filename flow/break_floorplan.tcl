# -----------------------------------------------------------------------------
# break_floorplan.tcl : damaged copy of a database for probes
# -----------------------------------------------------------------------------

# Environment: LEVEL, STAGE, BREAK (slvt, channel or aspect) and OUT, the
# folder that gets the damaged STAGE.odb.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_db $build_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set db    [ord::get_db]

switch $::env(BREAK) {
  slvt {
    # Two of every five LVT cells become their SLVT twins, 40% in all.
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [$db findMaster [string map {_75t_L _75t_SL} $name]]
      if {$twin eq "NULL" || [incr count] % 5 >= 2} continue
      $inst swapMaster $twin
    }
  }
  channel {
    # The east tile columns move 3 um east, so the middle channel widens.
    foreach inst [$block getInsts] {
      if {![regexp {^g_tile\\?\[([4-7])\\?\]} [$inst getName]]} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
    }
  }
  aspect {
    # The die grows 90 um in height.
    set die [$block getDieArea]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] \
      [expr {[$die yMax] + [ord::microns_to_dbu 90.0]}]]
  }
  default { error "break_floorplan.tcl: BREAK $::env(BREAK) is unknown" }
}

file mkdir $::env(OUT)
write_db $::env(OUT)/$::env(STAGE).odb
