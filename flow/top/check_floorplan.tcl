# -----------------------------------------------------------------------------
# check_floorplan.tcl : top rules for pins, macros and channels
# -----------------------------------------------------------------------------

# Sourced by flow/check_floorplan.tcl with the top's settings loaded.

proc plain {inst} { string map {\\ {}} [$inst getName] }

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

foreach {side ports} $pin_sides {
  foreach port [get_ports $ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [edge_of $box]
        if {$edge ne $side} { fail "pin [$bterm getName] is on the $edge edge, not the $side edge" }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------

set wanted [dict create]
foreach {row orientation tiles} $tile_rows {
  foreach tile $tiles { dict set wanted "g_tile\[$tile\].u_tile" $orientation }
}
foreach macro [concat $kv_west $kv_east] { dict set wanted [lindex $macro 0] [lindex $macro 1] }
foreach column $center_columns {
  foreach name [lindex $column 1] { dict set wanted $name [lindex $column 0] }
}

set tiles {}
foreach inst $macros {
  set name [plain $inst]
  if {![dict exists $wanted $name]} { fail "macro $name has no place in the settings"; continue }
  if {[$inst getOrient] ne [dict get $wanted $name]} {
    fail "macro $name is in [$inst getOrient], not [dict get $wanted $name]"
  }
  if {[[$inst getMaster] getName] eq $tile_design} { lappend tiles $inst }
}
if {[llength $tiles] != 8} { fail "[llength $tiles] tiles are placed, not 8" }

# Upper tiles stand above the band, lower ones below it.
foreach {row orientation numbers} $tile_rows {
  foreach tile $numbers {
    set inst [$block findInst "g_tile\\\[$tile\\\].u_tile"]
    if {$inst eq "NULL"} continue
    set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set centre [expr {([$die yMin] + [$die yMax]) / 2}]
    if {($row eq "upper") != ($y > $centre)} { fail "tile $tile is not in the $row row" }
  }
}

# -----------------------------------------------------------------------------
# Channels between tiles
# -----------------------------------------------------------------------------

set widest_channel 0.0
foreach a $tiles {
  foreach b $tiles {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    if {[$boxb xMin] <= [$boxa xMax]} continue
    if {[$boxa yMin] >= [$boxb yMax] || [$boxb yMin] >= [$boxa yMax]} continue
    set gap [um [expr {[$boxb xMin] - [$boxa xMax]}]]
    set between 0
    foreach c $tiles {
      set boxc [$c getBBox]
      if {[$boxc xMin] >= [$boxa xMax] && [$boxc xMax] <= [$boxb xMin] &&
          [$boxc yMin] < [$boxa yMax] && [$boxa yMin] < [$boxc yMax]} { set between 1 }
    }
    if {!$between && $gap > $widest_channel} { set widest_channel $gap }
    if {!$between && $gap > $max_channel} {
      fail [format "channel between %s and %s is %.3f um, over %.1f" [plain $a] [plain $b] $gap $max_channel]
    }
  }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

foreach {name edge patterns} $mouth_registers {
  set region [$block findRegion $name]
  if {$region eq "NULL"} { fail "region $name is missing"; continue }
  set box [lindex [$region getBoundaries] 0]
  foreach cell [get_cells $patterns] {
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      fail "register [plain $inst] lies outside the $name"
    }
  }
}

# -----------------------------------------------------------------------------
# SLVT share with the tiles
# -----------------------------------------------------------------------------

# TILE_REPORT is the tile's own report from this script, whose counts each
# tile instance adds once.
if {[info exists ::env(TILE_REPORT)]} {
  set handle [open $::env(TILE_REPORT)]
  set text [read $handle]
  close $handle
  if {![regexp {slvt_cells\s+(\d+) of (\d+)} $text -> tile_slvt tile_cells]} {
    fail "$::env(TILE_REPORT) holds no SLVT count"
  } else {
    set total_slvt  [expr {$slvt_cells + [llength $tiles] * $tile_slvt}]
    set total_cells [expr {$logic_cells + [llength $tiles] * $tile_cells}]
    set total_share [expr {$total_slvt / double($total_cells)}]
    if {$total_share > $max_slvt} {
      fail [format "SLVT is %.2f%% of all cells, over %.0f%%" [expr {100 * $total_share}] [expr {100 * $max_slvt}]]
    }
  }
}
