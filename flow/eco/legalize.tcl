# -----------------------------------------------------------------------------
# legalize.tcl : new cells into the free sites of the released rows
# -----------------------------------------------------------------------------

# Released cells never move. Free sites are the rows less every released
# cell that is not fill, so fill counts as free. Cells of a placement group
# go inside its region and all others outside every region.

# Free segments of each row height as a dict y -> sorted list of
# {x0 x1 origin site orient}, in DBU
proc free_rows {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || ![is_released $inst] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set site [[$row getSite] getWidth]
    set x1 [expr {$x0 + [$row getSiteCount] * $site}]
    set occupied {}
    if {[dict exists $taken $y]} { set occupied [lsort -integer -index 0 [dict get $taken $y]] }
    set start $x0
    foreach span $occupied {
      lassign $span a b
      if {$b <= $start || $a >= $x1} { continue }
      if {$a > $start} { dict lappend rows $y [list $start $a $x0 $site [$row getOrient]] }
      set start [expr {max($start, $b)}]
    }
    if {$start < $x1} { dict lappend rows $y [list $start $x1 $x0 $site [$row getOrient]] }
  }
  dict for {y segments} $rows {
    dict set rows $y [lsort -integer -index 0 $segments]
  }
  return $rows
}

# The same segments clipped to a box, or with every box taken out
proc clip_rows {rows box height} {
  set clipped [dict create]
  dict for {y segments} $rows {
    if {$y < [$box yMin] || $y + $height > [$box yMax]} { continue }
    foreach segment $segments {
      lassign $segment a b origin site orient
      set a [expr {max($a, [$box xMin])}]
      set b [expr {min($b, [$box xMax])}]
      if {$a < $b} { dict lappend clipped $y [list $a $b $origin $site $orient] }
    }
  }
  return $clipped
}

proc cut_rows {rows boxes height} {
  foreach box $boxes {
    dict for {y segments} $rows {
      if {$y + $height <= [$box yMin] || $y >= [$box yMax]} { continue }
      set kept {}
      foreach segment $segments {
        lassign $segment a b origin site orient
        if {$b <= [$box xMin] || $a >= [$box xMax]} { lappend kept $segment; continue }
        if {$a < [$box xMin]} { lappend kept [list $a [$box xMin] $origin $site $orient] }
        if {$b > [$box xMax]} { lappend kept [list [$box xMax] $b $origin $site $orient] }
      }
      dict set rows $y $kept
    }
  }
  return $rows
}

# Nearest free place of a given width to a target, as {cost y index x orient}
proc nearest_place {rows width tx ty} {
  set best ""
  set best_cost ""
  foreach y [dict keys $rows] {
    set dy [expr {abs($y - $ty)}]
    if {$best_cost ne "" && $dy >= $best_cost} { continue }
    set index 0
    foreach segment [dict get $rows $y] {
      lassign $segment a b origin site orient
      if {$best_cost ne "" && $dy + max($a - $tx - $width, $tx - $b, 0) >= $best_cost} { incr index; continue }
      set lowest  [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set highest [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$highest >= $lowest} {
        set x [expr {$origin + round(($tx - $origin) / double($site)) * $site}]
        set x [expr {min(max($x, $lowest), $highest)}]
        set cost [expr {abs($x - $tx) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $cost $y $index $x $orient]
        }
      }
      incr index
    }
  }
  return $best
}

proc take_place {rows y index x width} {
  set segments [dict get $rows $y]
  lassign [lindex $segments $index] a b origin site orient
  set parts {}
  if {$x > $a} { lappend parts [list $a $x $origin $site $orient] }
  if {$x + $width < $b} { lappend parts [list [expr {$x + $width}] $b $origin $site $orient] }
  dict set rows $y [lreplace $segments $index $index {*}$parts]
  return $rows
}

# Places each cell of the list, in its order, at the free place nearest to
# its target (a dict of inst -> {x y} of the cell's centre, in DBU). Returns
# the distance of each cell from its target in um, farthest first.
proc legalize_cells {block cells targets} {
  set height [[lindex [$block getRows] 0] getSite]
  set height [$height getHeight]
  set rows [free_rows $block]
  set boxes [dict create]
  foreach region [$block getRegions] {
    dict set boxes [$region getName] [lindex [$region getBoundaries] 0]
  }
  set outside [cut_rows $rows [dict values $boxes] $height]
  set inside [dict create]
  dict for {name box} $boxes {
    dict set inside $name [clip_rows $rows $box $height]
  }

  set distances {}
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    lassign [dict get $targets $inst] cx cy
    set tx [expr {round($cx - $width / 2.0)}]
    set ty [expr {round($cy - $height / 2.0)}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set region [[$group getRegion] getName]
      set found [nearest_place [dict get $inside $region] $width $tx $ty]
    } else {
      set found [nearest_place $outside $width $tx $ty]
    }
    if {$found eq ""} { error "legalize.tcl: no free place for [$inst getName]" }
    lassign $found cost y index x orient
    if {$group ne "NULL"} {
      dict set inside $region [take_place [dict get $inside $region] $y $index $x $width]
    } else {
      set outside [take_place $outside $y $index $x $width]
    }
    # The orientation goes first: set after the place, it moves the cell.
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend distances [list [expr {$cost / double([$block getDefUnits])}] $inst]
  }
  lsort -real -decreasing -index 0 $distances
}

# Fill under new cells goes, and the gaps are filled again after routing.
proc clear_fill {block cells} {
  set spans [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} { continue }
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} { continue }
    foreach span [dict get $spans [$box yMin]] {
      lassign $span a b
      if {[$box xMax] > $a && [$box xMin] < $b} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}
