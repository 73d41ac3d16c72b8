# -----------------------------------------------------------------------------
# break_floorplan.tcl : damaged copy of a database for probes
# -----------------------------------------------------------------------------

# Environment: LEVEL, STAGE, BREAK (slvt, channel, aspect, spare_clocked,
# spare_renamed or spare_area) and OUT, the folder that gets the damaged
# STAGE.odb.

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
  spare_clocked {
    # One spare flop's clock moves from its tie cell to a leaf of the tree.
    set spare [lindex [lmap inst [$block getInsts] {
      expr {[string match spare_*_sdfh_* [$inst getName]] ? $inst : [continue]}
    }] 0]
    set leaf ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
      }
    }
    if {$spare eq "" || $leaf eq ""} { error "break_floorplan.tcl: no spare flop or clock leaf" }
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect $leaf
  }
  spare_renamed {
    # An ordinary flop leaves its chain, which closes around it, and takes
    # the spare prefix.
    set flop ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
      set scan_in  [[$inst findITerm SI] getNet]
      set scan_out [[$inst findITerm QN] getNet]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} continue
      set next [lmap iterm [$scan_out getITerms] { expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]} }]
      if {[llength $next] == 1} { set flop $inst; break }
    }
    if {$flop eq ""} { error "break_floorplan.tcl: no flop feeds the next one's scan input directly" }
    set next [lindex $next 0]
    $next disconnect
    $next connect $scan_in
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [odb::dbNet_create $block probe_open_scan_in]
    $flop rename spare_probe_[$flop getId]
  }
  spare_area {
    # 20 um2 more of spare gates, stacked on the first spare, or the area
    # that SPARE_AREA gives for a tile with more margin to its limit.
    set first [lindex [lmap inst [$block getInsts] {
      expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
    }] 0]
    if {$first eq ""} { error "break_floorplan.tcl: no spare cell" }
    set extra 20.0
    if {[info exists ::env(SPARE_AREA)]} { set extra $::env(SPARE_AREA) }
    set master [$db findMaster XOR2x1_ASAP7_75t_L]
    set area 0.0
    for {set count 0} {$area < $extra} {incr count} {
      set inst [odb::dbInst_create $block $master spare_probe_$count]
      $inst setLocation {*}[$first getLocation]
      $inst setPlacementStatus PLACED
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  default { error "break_floorplan.tcl: BREAK $::env(BREAK) is unknown" }
}

file mkdir $::env(OUT)
write_db $::env(OUT)/$::env(STAGE).odb
