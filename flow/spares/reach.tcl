# -----------------------------------------------------------------------------
# reach.tcl : every spare pin routed to around held wires
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), DEF_IN (a routed base with spares),
# SPARES (its list of spare cells), REPORT and BUILD_DIR. The script ends
# with exit code 1 if a pin is not reached or nothing was checked.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/spares/settings.tcl

foreach name {DEF_IN SPARES REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "reach.tcl: $name is not set" }
}
foreach name {DEF_IN SPARES} {
  if {![file readable $::env($name)]} { error "reach.tcl: $name $::env($name) cannot be read" }
}
file delete $::env(REPORT)
set report_base [file rootname $::env(REPORT)]

read_def $::env(DEF_IN)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set failures {}
set listed   [dict create]
set islands  [dict create]
set handle [open $::env(SPARES)]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 4 || ![regexp "^(${spare_prefix}\\d+)_\[a-z0-9_\]+$" [lindex $line 0] -> tag]} {
    error "reach.tcl: unparsed line in $::env(SPARES): $line"
  }
  set name [lindex $line 0]
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$tag $name is listed but not in the layout"
    continue
  }
  dict lappend islands $tag $inst
}
close $handle

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name] && ![dict exists $listed $name]} {
    if {![regexp "^(${spare_prefix}\\d+)_" $name -> tag]} { set tag $name }
    lappend failures "$tag $name is in the layout but not listed"
  }
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? $iterm : [continue]}
  }
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Nets with pins on spares alone are the islands' tie nets, whose wires go.
# A spare pin on any other net is in use and cannot be checked here.
set tie_nets [dict create]
set in_use   [dict create]
dict for {tag insts} $islands {
  foreach inst $insts {
    foreach iterm [signal_pins $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set spare_only [expr {[llength [$net getBTerms]] == 0}]
      foreach other [$net getITerms] {
        if {![dict exists $listed [[$other getInst] getName]]} { set spare_only 0 }
      }
      if {$spare_only} {
        dict set tie_nets [$net getName] 1
      } else {
        dict set in_use $iterm [$net getName]
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Held nets
# -----------------------------------------------------------------------------

# Every other net becomes a special net with its shapes as special wires,
# which the router never moves, as for a metal-only change.
set held 0
set shape_count 0
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $tie_nets [$net getName]]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set via_box [$via getBBox]
        odb::dbSBox_create $special_wire $via \
          [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
dict for {name value} $tie_nets { odb::dbNet_destroy [$block findNet $name] }
puts "reach.tcl: $held nets held with $shape_count shapes, [dict size $tie_nets] tie nets removed"

# -----------------------------------------------------------------------------
# Scratch nets
# -----------------------------------------------------------------------------

# Within an island each gate drives an input of the next, the last the
# first, and the inputs left over go to the island's own tie cells as in
# the base. Every pin is then on a net of at least two pins.
set checked_nets {}
set unchecked    [dict create]
set checked_islands 0
dict for {tag insts} $islands {
  set gates {}
  set tie_high ""
  set tie_low  ""
  foreach inst $insts {
    foreach iterm [signal_pins $inst] {
      if {[dict exists $in_use $iterm]} {
        dict set unchecked $iterm "in use on net [dict get $in_use $iterm]"
      }
    }
    switch [string range [$inst getName] [string length $tag] end] {
      _tiehi  { set tie_high $inst }
      _tielo  { set tie_low  $inst }
      default { lappend gates $inst }
    }
  }
  if {$tie_high eq "" || $tie_low eq "" || [llength $gates] < 2} {
    foreach inst $insts {
      foreach iterm [signal_pins $inst] { dict set unchecked $iterm "island has no tie cell pair or too few gates" }
    }
    continue
  }

  set free {}
  foreach gate $gates {
    lappend free [lmap iterm [signal_pins $gate] {
      expr {[$iterm isInputSignal] && ![dict exists $in_use $iterm] ? $iterm : [continue]}
    }]
  }
  set island_nets {}
  set count [llength $gates]
  for {set index 0} {$index < $count} {incr index} {
    set gate [lindex $gates $index]
    foreach output [signal_pins $gate] {
      if {![$output isOutputSignal] || [dict exists $in_use $output]} continue
      set net [odb::dbNet_create $block ${tag}_reach_[string range [$gate getName] [string length $tag]+1 end]_[[$output getMTerm] getName]]
      $output connect $net
      lappend island_nets $net
      for {set step 1} {$step <= $count} {incr step} {
        set next [expr {($index + $step) % $count}]
        set inputs [lindex $free $next]
        if {[llength $inputs]} {
          [lindex $inputs 0] connect $net
          lset free $next [lrange $inputs 1 end]
          break
        }
      }
    }
  }

  set high [odb::dbNet_create $block ${tag}_reach_high]
  set low  [odb::dbNet_create $block ${tag}_reach_low]
  foreach iterm [signal_pins $tie_high] { if {[$iterm isOutputSignal]} { $iterm connect $high } }
  foreach iterm [signal_pins $tie_low]  { if {[$iterm isOutputSignal]} { $iterm connect $low } }
  lappend island_nets $high $low
  foreach gate $gates inputs $free {
    set net [expr {[[$gate getMaster] getName] in $tie_high_masters ? $high : $low}]
    foreach iterm $inputs { $iterm connect $net }
  }

  foreach net $island_nets {
    if {[llength [$net getITerms]] < 2} {
      foreach iterm [$net getITerms] { dict set unchecked $iterm "alone on its scratch net [$net getName]" }
      odb::dbNet_destroy $net
      continue
    }
    lappend checked_nets $net
  }
  incr checked_islands
}
puts "reach.tcl: [llength $checked_nets] scratch nets in $checked_islands islands"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0.15

# A pin without an access point stops the router. Such pins are named in
# its messages, so each is taken off its net, a pin left alone joins a
# net of its island that still has two pins, and the route runs again.
set top_layer [lindex [split $signal_layers -] 1]
set route_options [list -top_routing_layer $top_layer -output_drc $report_base.drc.rpt -verbose 1]
source $hooks/route_options.tcl

proc island_of {net} {
  regexp "^(${::spare_prefix}\\d+)_reach_" [$net getName] -> tag
  return $tag
}

proc partner {tag} {
  foreach suffix {high low} {
    set net [$::block findNet ${tag}_reach_$suffix]
    if {$net ne "NULL" && [llength [$net getITerms]] >= 2} { return $net }
  }
  foreach net $::checked_nets {
    if {[island_of $net] eq $tag && [llength [$net getITerms]] >= 2} { return $net }
  }
  return ""
}

set shut_in [dict create]
set router_error ""
set rounds 0
while {[llength $checked_nets] && $router_error eq ""} {
  incr rounds
  file delete $build_dir/route.stop $report_base.drc.rpt
  utl::teeStringBegin
  set code [catch {global_route -verbose; detailed_route {*}$route_options} message]
  set output [utl::teeStringEnd]
  if {!$code} break

  set named 0
  foreach {match inst_name pin_name} [regexp -all -inline {No access point for ([^/\s]+)/([^\s.]+)} $output] {
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getNet] ni $checked_nets} continue
    dict set shut_in $iterm "no access point for the router"
    $iterm disconnect
    incr named
  }
  if {$named == 0 || $rounds >= 8} {
    set router_error $message
    lappend failures "router stopped in round $rounds: $message"
    break
  }

  set kept {}
  foreach net $checked_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend kept $net
    }
  }
  set checked_nets $kept
  foreach net $checked_nets {
    if {[llength [$net getITerms]] != 1} continue
    set iterm [$net getITerms]
    set other [partner [island_of $net]]
    $iterm disconnect
    if {$other eq ""} {
      dict set unchecked $iterm "no pin of its island left to route to"
    } else {
      $iterm connect $other
    }
  }
  set kept {}
  foreach net $checked_nets {
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net } else { lappend kept $net }
  }
  set checked_nets $kept
  puts "reach.tcl: round $rounds, $named pins without access taken off their nets"
}
set checked_pins [dict create]
foreach net $checked_nets {
  foreach iterm [$net getITerms] { dict set checked_pins $iterm [$net getName] }
}

# -----------------------------------------------------------------------------
# Router markers
# -----------------------------------------------------------------------------

# Each marker names its nets and cells in a sources line. A marker on a
# scratch net fails every pin of that net, and one on a spare cell, such
# as a held wire over its own metal, every pin of that cell.
set marked       [dict create]
set marked_cells [dict create]
if {[file exists $report_base.drc.rpt]} {
  set handle [open $report_base.drc.rpt]
  set kind ""
  foreach line [split [read $handle] \n] {
    if {[regexp {violation type:\s*(.+)$} $line -> text]} { set kind [string trim $text] }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {[string match ${spare_prefix}*_reach_* $name]} { dict set marked $name "router marker $kind" }
    }
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      if {[dict exists $listed $name]} { dict set marked_cells $name "router marker $kind on the cell" }
    }
  }
  close $handle
} elseif {$router_error eq "" && $rounds} {
  lappend failures "router wrote no report $report_base.drc.rpt"
}

# -----------------------------------------------------------------------------
# Pin check
# -----------------------------------------------------------------------------

# Shapes that overlap or abut on one layer are connected. A via is one
# group of its layer boxes.
proc touch {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
    }
  }
  return 0
}

proc find {parent node} {
  while {[lindex $parent $node] != $node} { set node [lindex $parent $node] }
  return $node
}

proc wire_groups {net} {
  set groups {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set via_box [$via getBBox]
      set dx [expr {[$shape xMin] - [$via_box xMin]}]
      set dy [expr {[$shape yMin] - [$via_box yMin]}]
      lappend groups [lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
      }]
    } else {
      lappend groups [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $groups
}

proc pin_boxes {iterm} {
  lmap item [$iterm getGeometries] {
    lassign $item layer rect
    list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

set misses [dict create]
foreach net $checked_nets {
  set name  [$net getName]
  set pins  [$net getITerms]
  set nodes [wire_groups $net]
  set wire_count [llength $nodes]
  foreach iterm $pins { lappend nodes [pin_boxes $iterm] }

  set parent {}
  for {set node 0} {$node < [llength $nodes]} {incr node} { lappend parent $node }
  for {set first 0} {$first < [llength $nodes]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $nodes]} {incr second} {
      set a [find $parent $first]
      set b [find $parent $second]
      if {$a != $b && [touch [lindex $nodes $first] [lindex $nodes $second]]} { lset parent $b $a }
    }
  }

  # The part of the net that holds the most pins is its body; a pin outside
  # it, or on a net split into equal parts, is not reached.
  set sizes [dict create]
  set roots {}
  set touched {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set node [expr {$wire_count + $index}]
    set root [find $parent $node]
    lappend roots $root
    dict incr sizes $root
    set on_wire 0
    for {set wire_node 0} {$wire_node < $wire_count} {incr wire_node} {
      if {[find $parent $wire_node] == $root} { set on_wire 1; break }
    }
    lappend touched $on_wire
  }
  set body ""
  set best 0
  set tied 0
  dict for {root size} $sizes {
    if {$size > $best} { set body $root; set best $size; set tied 0 } elseif {$size == $best} { set tied 1 }
  }
  foreach iterm $pins root $roots on_wire $touched {
    if {$wire_count == 0} {
      dict set misses $iterm "net $name has no wire"
    } elseif {!$on_wire} {
      dict set misses $iterm "no wire of $name reaches the pin"
    } elseif {$tied || $root != $body} {
      dict set misses $iterm "open on $name"
    } elseif {[dict exists $marked $name]} {
      dict set misses $iterm "[dict get $marked $name] on $name"
    } elseif {[dict exists $marked_cells [[$iterm getInst] getName]]} {
      dict set misses $iterm [dict get $marked_cells [[$iterm getInst] getName]]
    }
  }
}
dict for {iterm reason} $unchecked { dict set misses $iterm $reason }
dict for {iterm reason} $shut_in   { dict set misses $iterm $reason }

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

set total   0
set reached 0
set handle [open $::env(REPORT) w]
dict for {tag insts} $islands {
  set lines {}
  set island_total 0
  set island_reached 0
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    foreach iterm [signal_pins $inst] {
      incr island_total
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [$inst getLocation] x y }
      set place "([microns $x], [microns $y])"
      if {[dict exists $misses $iterm]} {
        lappend lines [format "  %-28s %-20s %s" [pin_name $iterm] $place "not reached"]
        lappend failures "$tag [pin_name $iterm] at $place um: [dict get $misses $iterm]"
      } elseif {[dict exists $checked_pins $iterm]} {
        lappend lines [format "  %-28s %-20s %s" [pin_name $iterm] $place "reached on [dict get $checked_pins $iterm]"]
        incr island_reached
      } else {
        lappend lines [format "  %-28s %-20s %s" [pin_name $iterm] $place "not checked"]
        lappend failures "$tag [pin_name $iterm] at $place um: not checked"
      }
    }
  }
  puts $handle [format "island %s at (%s, %s) to (%s, %s) um: %d of %d pins reached" $tag \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1] $island_reached $island_total]
  puts $handle [join $lines \n]
  incr total   $island_total
  incr reached $island_reached
}
if {$total == 0} { lappend failures "no spare pins to check in $::env(DEF_IN)" }
puts $handle "route: $rounds rounds, [dict size $shut_in] pins without an access point"
puts $handle "reach: $reached of $total spare pins reached, $checked_islands islands"
foreach failure $failures { puts $handle "FAIL $failure" }
close $handle
puts "reach: $reached of $total spare pins reached, $checked_islands islands, [llength $failures] failures"

if {[llength $failures]} { exit 1 }
