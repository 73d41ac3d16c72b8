# -----------------------------------------------------------------------------
# place.tcl : new cells placed, clocked, stitched and repaired
# -----------------------------------------------------------------------------

source flow/eco/settings.tcl
source flow/top/corners.tcl
source flow/eco/cells.tcl
source flow/eco/legalize.tcl
source flow/eco/scan.tcl

read_db $build_dir/netlist.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_transition $eco_routed_slew_limit [current_design]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $hooks/repair_options.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set added [new_cells $block]

# -----------------------------------------------------------------------------
# Registers beside the pin registers
# -----------------------------------------------------------------------------

# Each wait flop joins the group of its port's pin registers, together with
# the new gates that form its data input, and is drawn to the pin register.
set anchors [dict create]
foreach {pattern beside group_name} $eco_beside {
  set flops [lmap inst $added { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
  set pins  [lmap cell [get_cells $beside] { $block findInst [get_full_name $cell] }]
  if {[llength $flops] != 1 || [llength $pins] != 1} {
    error "place.tcl: $pattern names [llength $flops] new flops and $beside [llength $pins] registers"
  }
  set group [$block findGroup $group_name]
  set members $flops
  set pending [list [[[lindex $flops 0] findITerm D] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_released $inst] || $inst in $members} { continue }
      lappend members $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
      }
    }
  }
  foreach inst $members {
    $group addInst $inst
    dict set anchors $inst [centre_of [lindex $pins 0]]
  }
  puts "place.tcl: [llength $members] new cells join $group_name beside [[lindex $pins 0] getName]"
}

# -----------------------------------------------------------------------------
# Registers beside their released bus bits
# -----------------------------------------------------------------------------

# A new bit of a bus that has released bits (the write data bits 31:16 of
# the cfg side) is drawn to the centre of those bits. Left to its nets, it
# would follow its far port pin and take its clock leaf along.
proc bus_of {name} { regsub {\\?\[[0-9]+\\?\]\$_[A-Z0-9_]+_$} $name {} }
set buses [dict create]
foreach inst [$block getInsts] {
  if {[is_released $inst] && [flop $inst]} { dict lappend buses [bus_of [$inst getName]] [centre_of $inst] }
}
set joined 0
foreach inst $added {
  if {![flop $inst] || [dict exists $anchors $inst]} { continue }
  set bus [bus_of [$inst getName]]
  if {$bus eq [$inst getName] || ![dict exists $buses $bus]} { continue }
  set centres [dict get $buses $bus]
  set x [expr {round([tcl::mathop::+ {*}[lmap c $centres { lindex $c 0 }]] / double([llength $centres]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap c $centres { lindex $c 1 }]] / double([llength $centres]))}]
  dict set anchors $inst [list $x $y]
  incr joined
}
puts "place.tcl: $joined new bus bits drawn to their released bits"

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

# The root port and clock gates above a clock net
proc clock_signature {net} {
  set gates {}
  while {![$net getBTermCount]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  list [[lindex [$net getBTerms] 0] getName] $gates
}

# Leaf nets: clock nets driven by a buffer with a flop among their sinks
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[flop [$iterm getInst]]} { incr sinks }
  }
  if {$driver ne "" && $sinks && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver [clock_signature $net]]
  }
}

# The update chose each new flop's leaf for its rough place, so the choice
# is dropped. Room and reach of the leaves follow the settings.
set released_touched {}
set new_flops [lmap inst $added { expr {[flop $inst] ? $inst : [continue]} }]
set signatures [dict create]
set wanted [dict create]
foreach inst $new_flops {
  set pin [$inst findITerm CLK]
  set signature [clock_signature [$pin getNet]]
  if {$signature eq ""} { error "place.tcl: [$inst getName] has no clock from a port" }
  dict set signatures $inst $signature
  dict incr wanted $signature
  lappend released_touched [$pin getNet]
  $pin disconnect
}
set room [dict create]
foreach leaf $leaves {
  lassign $leaf net driver signature
  if {![dict exists $wanted $signature]} { continue }
  set tree [llength [lmap other $leaves { expr {[lindex $other 2] eq $signature ? 1 : [continue]} }]]
  set share [expr {int(ceil([dict get $wanted $signature] / double($tree)))}]
  set free [expr {$eco_leaf_sinks - ([$net getITermCount] - 1)}]
  dict set room $net [expr {max(0, min(max($eco_leaf_added, $share), $free))}]
}
set reach [expr {$eco_leaf_reach * $dbu}]
set sinks [dict create]
foreach leaf $leaves {
  set net [lindex $leaf 0]
  if {![dict exists $room $net]} { continue }
  dict set sinks $net [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [centre_of [$iterm getInst]] : [continue]}
  }]
}
proc near_sink {inst centres reach} {
  lassign [centre_of $inst] x y
  foreach centre $centres {
    lassign $centre cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} { return 1 }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Buffer trees
# -----------------------------------------------------------------------------

# Nets of one tree carry one signal through buffers: the scan enable, the
# synchronous resets and other wide fanouts.
proc tree_root {net} {
  set seen {}
  while {$net ni $seen} {
    lappend seen $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set trees [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
  dict lappend trees [tree_root $net] [list $net $driver]
}
set largest [dict create]
dict for {root members} $trees {
  dict set largest $root [tcl::mathfunc::max {*}[lmap member $members { [lindex $member 0] getITermCount }]]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Each new cell is drawn to the centre of the other pins of its nets, the
# released ones where they stand. Clocks, scan pins, wide nets, nets of
# buffer trees and the nets that the wait flops drive pull on nothing.
set carried {}
foreach {pattern beside group_name} $eco_beside {
  foreach inst $added {
    if {[string match $pattern [$inst getName]]} { lappend carried [[$inst findITerm QN] getNet] }
  }
}

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set targets [dict create]
set pulls [dict create]
foreach inst $added {
  dict set targets $inst [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : [centre_of $inst]}]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $carried} { continue }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
    if {[$net getITermCount] + [$net getBTermCount] > $eco_pull_pins} { continue }
    set root [tree_root $net]
    if {[dict exists $trees $root] && [llength [dict get $trees $root]] > 1} { continue }
    lappend nets $net
  }
  dict set pulls $inst $nets
}

proc pull_targets {added anchors pulls targets} {
  for {set round 0} {$round < 100} {incr round} {
    foreach inst $added {
      if {[dict exists $anchors $inst] || ![llength [dict get $pulls $inst]]} { continue }
      set sx 0.0
      set sy 0.0
      set count 0
      foreach net [dict get $pulls $inst] {
        foreach iterm [$net getITerms] {
          set other [$iterm getInst]
          if {$other eq $inst} { continue }
          lassign [expr {[dict exists $targets $other] ? [dict get $targets $other] : [pin_centre $iterm]}] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [pin_centre [lindex [$bterm getBPins] 0]] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
      }
      if {$count} { dict set targets $inst [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]] }
    }
  }
  return $targets
}
set targets [pull_targets $added $anchors $pulls $targets]

# -----------------------------------------------------------------------------
# Flops by their clock leaves
# -----------------------------------------------------------------------------

# The new flops that no released register holds are drawn on to the nearest
# sink of the leaf that will clock them, and their gates follow, so that a
# leaf's wire grows little. The band's west edge, where the pull puts the
# counters, has one leaf of core_clk.
set leaf_room $room
set intended [dict create]
set pairs {}
foreach inst $new_flops {
  if {[dict exists $anchors $inst]} { continue }
  lassign [dict get $targets $inst] tx ty
  foreach leaf $leaves {
    lassign $leaf net driver signature
    if {$signature ne [dict get $signatures $inst] || [dict get $leaf_room $net] == 0} { continue }
    lassign [centre_of $driver] dx dy
    lappend pairs [list [expr {abs($dx - $tx) + abs($dy - $ty)}] $inst $net]
  }
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length inst net
  if {[dict exists $intended $inst] || [dict get $leaf_room $net] == 0} { continue }
  dict incr leaf_room $net -1
  dict set intended $inst $net
  lassign [dict get $targets $inst] tx ty
  set nearest ""
  foreach centre [dict get $sinks $net] {
    lassign $centre cx cy
    set length [expr {abs($cx - $tx) + abs($cy - $ty)}]
    if {$nearest eq "" || $length < [lindex $nearest 0]} { set nearest [list $length $centre] }
  }
  if {[lindex $nearest 0] > $reach / 2} { dict set targets $inst [lindex $nearest 1] }
  dict set anchors $inst [dict get $targets $inst]
}
set targets [pull_targets $added $anchors $pulls $targets]

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------

set distances [legalize_cells $block [placing_order $added] $targets]
puts [format "place.tcl: %d new cells placed, at most %.1f um from their targets" [llength $added] \
  [lindex $distances 0 0]]
foreach entry [lrange $distances 0 4] {
  lassign $entry length inst
  puts [format "place.tcl:   %-48s %5.1f um from its target" [$inst getName] $length]
}

# -----------------------------------------------------------------------------
# Clock connections
# -----------------------------------------------------------------------------

# A flop that was drawn to a leaf keeps it where it still lies within reach.
# The others take the nearest leaf buffer with room, pairs of flop and leaf
# nearest first, so that a crowded leaf goes to the flops nearest to it. A
# leaf out of reach is taken only where none within reach has room, and is
# reported.
set touched $released_touched
set far [expr {1000 * $dbu}]
set pairs {}
foreach inst $new_flops {
  foreach leaf $leaves {
    lassign $leaf net driver signature
    if {$signature ne [dict get $signatures $inst] || [dict get $room $net] == 0} { continue }
    set length [distance $inst $driver]
    if {![near_sink $inst [dict get $sinks $net] $reach]} { incr length $far }
    lappend pairs [list $length $inst $net]
  }
}
set clocked [dict create]
dict for {inst net} $intended {
  if {[dict get $room $net] == 0 || ![near_sink $inst [dict get $sinks $net] $reach]} { continue }
  [$inst findITerm CLK] connect $net
  dict set clocked $inst $net
  dict incr room $net -1
  lappend touched $net
}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length inst net
  if {[dict exists $clocked $inst] || [dict get $room $net] == 0} { continue }
  if {$length >= $far} {
    puts [format "place.tcl: %s is clocked from %s, with no sink of it within %.0f um" \
      [$inst getName] [$net getName] $eco_leaf_reach]
  }
  [$inst findITerm CLK] connect $net
  dict set clocked $inst $net
  dict incr room $net -1
  lappend touched $net
}
foreach inst $new_flops {
  if {![dict exists $clocked $inst]} {
    error "place.tcl: no leaf of [lindex [dict get $signatures $inst] 0] has room for [$inst getName]"
  }
}

# -----------------------------------------------------------------------------
# Inputs from buffer trees
# -----------------------------------------------------------------------------

# The update ties each new input to some net of the tree that carries its
# signal, chosen for the rough places. Each input moves to the tree's net
# whose buffer is nearest, as long as that net drives no more loads than the
# tree's largest.
set moved_inputs 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set root [tree_root $net]
    if {![dict exists $trees $root]} { continue }
    set best ""
    foreach member [dict get $trees $root] {
      lassign $member candidate driver
      if {$candidate ne $net && [$candidate getITermCount] >= [dict get $largest $root]} { continue }
      set length [distance $inst $driver]
      if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $candidate] }
    }
    if {$best eq "" || [lindex $best 1] eq $net} { continue }
    lappend touched $net [lindex $best 1]
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved_inputs
  }
}
puts "place.tcl: $moved_inputs new inputs moved to a nearer net of their buffer tree"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Inputs that no released cell read (write data bits 31:16) meet their new
# logic with no buffer, where the tree stage gave every other port one.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set loads [lmap iterm [$net getITerms] { $iterm getInst }]
  if {![llength $loads] || [lsearch -not -exact [lmap inst $loads { is_released $inst }] 0] >= 0} { continue }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer \
                -location [lmap v [centre_of [lindex [$bterm getBPins] 0]] { expr {$v / double($dbu)} }] \
                -buffer_name input_$name -net_name input_$name]
  lappend touched $net
  incr port_buffers
}
puts "place.tcl: $port_buffers input ports that meet only new cells buffered"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set by_clock [dict create]
foreach inst $new_flops {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} { $si disconnect }
  dict lappend by_clock [lindex [clock_signature [[$inst findITerm CLK] getNet]] 0] $inst
}
dict for {clock flops} $by_clock {
  lappend touched {*}[stitch_new_flops $block $clock $flops]
}

# The new order, one line a flop, and the chain lengths in the form of the
# stitching step's log, which the scan shift check reads
set handle [open $build_dir/scan_chains.log w]
set order_file [open $build_dir/scan_order.txt w]
set lengths [dict create]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set order [chain_order $block $scan_in $scan_out]
  set position 0
  foreach inst $order {
    puts $order_file [list $scan_in $scan_out $clock $position [$inst getName]]
    incr position
  }
  puts $handle "scan_stitch.tcl: chain $scan_in to $scan_out holds [llength $order] flops of $clock"
  dict lappend lengths $clock [llength $order]
}
close $order_file
close $handle
dict for {clock list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  puts "place.tcl: chains of $clock hold $list flops"
  if {$spread > 1} { error "place.tcl: the chains of $clock differ by $spread flops" }
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_new_logic $block $eco_setup_margin $eco_hold_margin

# -----------------------------------------------------------------------------
# Legal places after repair
# -----------------------------------------------------------------------------

legalize_new place.tcl $block

lassign [report_changes place.tcl $block] added removed moved resized
if {[llength $moved] || [llength $resized]} {
  error "place.tcl: released cells moved ([llength $moved]) or resized ([llength $resized])"
}
check_placement -verbose

write_db $build_dir/place.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report $build_dir/place
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
set handle [open $report.summary w]
puts $handle [format "%-16s %10.1f" worst_ps [sta::worst_slack -max]]
puts $handle [format "%-16s %10.1f" hold_ps  [sta::worst_slack -min]]
dict for {figure value} [eco_timing $block $report] {
  puts $handle [format "%-16s %10.1f" eco_$figure $value]
}
puts $handle [format "%-16s %10d"   added    [llength $added]]
puts $handle [format "%-16s %10d"   removed  [llength $removed]]
close $handle
puts [exec cat $report.summary]
