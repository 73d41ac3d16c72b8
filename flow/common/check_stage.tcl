# -----------------------------------------------------------------------------
# check_stage.tcl : constraint, placement and supply checks
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), STAGE (a saved database) and CHECK_MODE
# (func or shift). Every failure is counted and the script ends with an error
# if any was found.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

set stage      $::env(STAGE)
set check_mode $::env(CHECK_MODE)
set failures   {}

read_db $build_dir/$stage.odb

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Every query of the constraints must find something. The queries are
# wrapped for the reading alone and put back afterwards.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}
read_sdc [set sdc_$check_mode]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

source $platform/setRC.tcl
estimate_parasitics -placement

# check_setup lists unconstrained endpoints, ports without delays, unclocked
# registers, loops and gating checks. Each of its warnings is a failure, but
# for endpoints that a set_max_delay bounds (the reset synchronizers' first
# stages), which are counted apart once a bounded path to them is found.
set report $build_dir/$stage.check_$check_mode
check_setup -verbose > $report.setup.rpt
set handle [open $report.setup.rpt]
set lines [split [read $handle] \n]
close $handle

set warning ""
set listed [dict create]
foreach line $lines {
  if {[string match "Warning:*" $line]} {
    set warning [string range $line 9 end]
    dict set listed $warning {}
  } elseif {$warning ne "" && [string trim $line] ne ""} {
    dict lappend listed $warning [string trim $line]
  }
}
dict for {warning pins} $listed {
  if {[string match "*unconstrained endpoints*" $warning]} {
    set open {}
    foreach pin $pins {
      set object [get_pins -quiet $pin]
      if {![llength $object]} { set object [get_ports -quiet $pin] }
      set path [find_timing_paths -to $object -path_delay max]
      if {![llength $path] || [$path path_group] eq ""} { lappend open $pin; continue }
      puts "check_stage.tcl: $pin is bounded only by an exception"
    }
    if {[llength $open]} {
      lappend failures "check_setup: [llength $open] unconstrained endpoints, such as [lindex $open 0]"
    }
  } else {
    lappend failures "check_setup: $warning (see $report.setup.rpt)"
  }
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $report.placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# Macros stay inside the die, on the manufacturing grid, fixed and apart.
set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report.grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set handle [open $report.rpt w]
foreach failure $failures { puts $handle "FAIL $failure" }
puts $handle "[llength $failures] failures in $stage ($check_mode)"
close $handle
foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
puts "check_stage.tcl: [llength $failures] failures in $stage ($check_mode)"
if {[llength $failures]} { exit 1 }
