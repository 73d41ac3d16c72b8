# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), STAGE (a saved database) and optionally
# REPORT, in place of the report beside the database. A base with spares
# that has no placed stage of its own names the report of the placed
# database it was built from in SPARES_ON_PLACED. Every miss is listed, and
# the script ends with an error if there is one.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl
source flow/spares/settings.tcl

set stage    $::env(STAGE)
set failures {}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {$value / double($::dbu)} }
proc fail {text} { lappend ::failures $text }

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Standard cells, taps included, over the core, less the macros' area where
# there are macros. The target sizes the outline, so it holds within one
# point on the placed design. The tree, hold and port buffers come after
# placement, and a later stage only reports its figure.
set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set used [expr {$cell_area / $core_area}]
set placed_stages {gplace place}
set utilization_judged [expr {$stage in $placed_stages}]
set utilization_basis [expr {$utilization_judged ? "judged" : "reported, judged at placement"}]

# Spares go into a routed base, which has no placed stage. Its figure is the
# placed cells it was built from plus the spares, over the core.
if {[info exists ::env(SPARES_ON_PLACED)]} {
  set handle [open $::env(SPARES_ON_PLACED)]
  set placed_report [read $handle]
  close $handle
  if {![regexp -line {^cell_area_um2\s+([0-9.]+)} $placed_report -> placed_area]} {
    error "check_floorplan.tcl: $::env(SPARES_ON_PLACED) gives no cell area"
  }
  if {!$spare_cells} { fail "no spare cells found in a base with spares" }
  set used [expr {($placed_area + $spare_area) / $core_area}]
  set utilization_judged 1
  set utilization_basis [format "judged: placed cells %.1f um2 plus %d spares of %.1f um2" \
    $placed_area $spare_cells $spare_area]
}
if {[info exists utilization] && $utilization_judged && abs($used - $utilization) > 0.01} {
  fail [format "utilization %.2f%%, target %.0f%% within one point" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# -----------------------------------------------------------------------------
# Threshold flavors
# -----------------------------------------------------------------------------

# Share of SLVT among the standard cells of this level, taps and fill left
# out. The top's rules add the tiles for the total.
set max_slvt    0.28
set logic_cells 0
set slvt_cells  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  incr logic_cells
  if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
if {!$logic_cells} { fail "no standard cells found" }
set slvt_share [expr {$slvt_cells / double(max($logic_cells, 1))}]
if {$slvt_share > $max_slvt} {
  fail [format "SLVT is %.2f%% of cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt}]]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {max($width, $height) / min($width, $height)}]
if {[info exists aspect] && abs($height / $width - $aspect) > 0.05 * $aspect} {
  fail [format "outline %.2f x %.2f um, aspect %.3f against %.3f" $width $height [expr {$height / $width}] $aspect]
}
if {[info exists max_aspect] && $ratio > $max_aspect} {
  fail [format "outline %.2f x %.2f um, aspect 1:%.3f over 1:%.2f" $width $height $ratio $max_aspect]
}

# Keep-out between core and die edge
if {[info exists core_margin]} {
  foreach {name gap} [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
                           east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]] {
    if {abs([um $gap] - $core_margin) > 0.001} {
      fail [format "core margin on the %s edge is %.3f um, not %.3f" $name [um $gap] $core_margin]
    }
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set tech [ord::get_db_tech]
lassign [split $signal_layers -] lowest highest
if {[$block getMinRoutingLayer] != [[$tech findLayer $lowest] getRoutingLevel] ||
    [$block getMaxRoutingLayer] != [[$tech findLayer $highest] getRoutingLevel]} {
  fail "signal routing is set to levels [$block getMinRoutingLayer]-[$block getMaxRoutingLayer], not $signal_layers"
}
set highest_level [[$tech findLayer $highest] getRoutingLevel]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc edge_of {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

if {[info exists pin_groups]} {
  # Every signal pin lies on the edge and layer that its group names, and the
  # groups follow each other in the listed order.
  set group_index 0
  set spans {}
  foreach group $pin_groups {
    set lowest_x  {}
    set highest_x {}
    foreach pattern [lrange $group 0 end] {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge  [edge_of $box]
            if {$edge ne $pin_edge || $layer ne $pin_layer} {
              fail "pin $name is on the $edge edge in $layer, not on the $pin_edge edge in $pin_layer"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$lowest_x eq "" || $x < $lowest_x} { set lowest_x $x }
            if {$highest_x eq "" || $x > $highest_x} { set highest_x $x }
          }
        }
      }
    }
    lappend spans [list $lowest_x $highest_x]
    incr group_index
  }
  for {set g 1} {$g < [llength $spans]} {incr g} {
    if {[lindex $spans $g 0] <= [lindex $spans [expr {$g - 1}] 1]} {
      fail "pin group [lindex $pin_groups $g] overlaps the group before it"
    }
  }

  # The middle groups hold the middle of the edge.
  if {[info exists middle_groups]} {
    set first [lindex $spans [lindex $middle_groups 0] 0]
    set last  [lindex $spans [lindex $middle_groups end] 1]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {$first > $centre || $last < $centre} {
      fail "the score and broadcast pins do not straddle the middle of the $pin_edge edge"
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
        fail "supply pin [$bterm getName] has a shape in [[$box getTechLayer] getName], not $grid_pin_layer"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is traced from its input through SI and QN to its output, also
# through the buffers and inverters that repair put on the way (clock
# inverters among them, which repair may take for a long data wire). Every flop
# must be a scan flop and lie on exactly one chain.
proc scan_reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  list $flops $ports
}

set on_chain [dict create]
set lengths  [dict create]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set net [[$block findBTerm $scan_in] getNet]
  set count 0
  set last ""
  while 1 {
    if {$net eq "NULL"} { fail "chain $scan_in is open after $count flops"; break }
    lassign [scan_reach $net] next ports
    if {$scan_out in $ports && ![llength $next]} break
    if {[llength $next] != 1} {
      fail "chain $scan_in meets [llength $next] scan inputs and ports {$ports} after $count flops"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $on_chain [$last getName]]} {
      fail "flop [$last getName] is on two chains"
      break
    }
    dict set on_chain [$last getName] $scan_in
    incr count
    set net [[$last findITerm QN] getNet]
  }
  dict lappend lengths $clock $count
  if {$last ne ""} {
    foreach pattern $chain_end_exclude {
      if {[string match $pattern [$last getName]]} { fail "chain $scan_in ends on [$last getName]" }
    }
  }
}
# The flow stitches the chains of a clock within one flop of each other. A
# metal-only change that stitches spare flops into one chain gives its
# stitching log (CHAIN_LOG), and each chain must then hold what the log says.
if {[info exists ::env(CHAIN_LOG)] && $::env(CHAIN_LOG) ne ""} {
  set handle [open $::env(CHAIN_LOG)]
  set logged [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {chain (\S+) to \S+ holds (\d+) flops of \w+} $line -> scan_in length]} {
      dict set logged $scan_in $length
    }
  }
  close $handle
  foreach chain $scan_chains {
    set scan_in [lindex $chain 0]
    if {![dict exists $logged $scan_in]} { fail "chain $scan_in is not in $::env(CHAIN_LOG)"; continue }
    set count [llength [lmap {name chain_in} $on_chain { expr {$chain_in eq $scan_in ? $name : [continue]} }]]
    if {$count != [dict get $logged $scan_in]} {
      fail "chain $scan_in holds $count flops, $::env(CHAIN_LOG) gives [dict get $logged $scan_in]"
    }
  }
} else {
  dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} { fail "chains of $clock hold $counts flops, not within one" }
  }
}
# A spare flop stays off the chains while it holds no state: it carries the
# spare prefix, and its clock, data, scan input and scan enable sit on tie
# cells. A change that uses one stitches it into a chain.
proc tied_pins {inst} {
  set loose {}
  foreach pin {CLK D SI SE} {
    set net [[$inst findITerm $pin] getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
      }
    }
    if {!$tied} { lappend loose $pin }
  }
  return $loose
}

set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr flops
    if {![regexp {^SDFH} $master]} { fail "flop [$inst getName] is a $master, not a scan flop" }
    if {[dict exists $on_chain [$inst getName]]} continue
    if {![string match ${spare_prefix}* [$inst getName]]} {
      fail "flop [$inst getName] is on no chain"
    } elseif {[llength [set loose [tied_pins $inst]]]} {
      fail "spare flop [$inst getName] is on no chain, and its pins $loose are not on tie cells"
    } else {
      incr spare_flops
    }
  }
}

# -----------------------------------------------------------------------------
# Level rules
# -----------------------------------------------------------------------------

if {[file exists flow/$::env(LEVEL)/check_floorplan.tcl]} {
  source flow/$::env(LEVEL)/check_floorplan.tcl
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set report $build_dir/$stage.floorplan_check.rpt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }
set handle [open $report w]
puts $handle [format "utilization_pct %.2f (%s)" [expr {100 * $used}] $utilization_basis]
puts $handle [format "cell_area_um2   %.1f" $cell_area]
puts $handle [format "slvt_cells      %d of %d (%.2f%%)" $slvt_cells $logic_cells [expr {100 * $slvt_share}]]
puts $handle [format "outline_um      %.3f x %.3f, aspect 1:%.3f" $width $height $ratio]
if {[info exists widest_channel]} {
  puts $handle [format "channel_um      %.3f widest" $widest_channel]
}
if {[info exists total_share]} {
  puts $handle [format "slvt_total      %d of %d (%.2f%%)" $total_slvt $total_cells [expr {100 * $total_share}]]
}
puts $handle [format "scan_flops      %d in chains of %s" [expr {$flops - $spare_flops}] [dict values $lengths]]
puts $handle [format "spare_flops     %d off the chains, tied" $spare_flops]
foreach failure $failures { puts $handle "FAIL $failure" }
puts $handle "[llength $failures] failures"
close $handle
puts [exec cat $report]
if {[llength $failures]} { exit 1 }
