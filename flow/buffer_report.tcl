# -----------------------------------------------------------------------------
# buffer_report.tcl : inserted cells by class and by what they serve
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), STAGE (saved database), CORNER and
# REPORT. Hold is read at the given corner alone, as sign-off reads it, on
# extracted wires where the database is routed.

set corner $::env(CORNER)
source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_db $build_dir/$::env(STAGE).odb
source $platform/setRC.tcl
set ::clock_tree_built [expr {$::env(STAGE) ni {gplace place}}]
set port_drivers 1
read_sdc $sdc_func

# Scan inputs are timed as in shift, where hold is the same check.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
if {[$block designIsRouted]} {
  set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
  source $hooks/extract.tcl
} else {
  estimate_parasitics -placement
}
set dbu [$block getDefUnits]

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

# Repair cells carry the name of the step that made them.
set inserted_pattern {^(hold|load_slew|max_length|rebuffer|input|output|split|wire|clone|remap)_?[0-9]+$}

proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAP|FILL|DECAP)} $master]} { return physical }
  if {[regexp $::inserted_pattern $name -> step]} { return $step }
  if {[regexp {^(clkbuf|clkload|clk_trunk)} $name]} { return clock }
  return design
}

proc dict_value {dictionary key default} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc is_buffer_step {class} {
  expr {$class ni {design physical clock remap}}
}

set counts [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  set master [$inst getMaster]
  dict set area $class [expr {[dict_value $area $class 0.0] +
    [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# -----------------------------------------------------------------------------
# Pin kinds
# -----------------------------------------------------------------------------

proc iterm_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match *DFF* $master] || [string match SDF* $master]} { return "register $pin" }
  if {[string match ICG* $master]} { return "clock gate" }
  if {[string match fakeram* $master]} { return SRAM }
  if {$master eq "attn_tile"} { return tile }
  if {[string match TIE* $master]} { return tie }
  return logic
}

# Through inserted buffers to the driver that they serve
proc root_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $bterm] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none [$net getName] ""] }
    set inst [$driver getInst]
    if {[is_buffer_step [cell_class $inst]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list [iterm_kind $driver] "[$inst getName]/[[$driver getMTerm] getName]" $driver]
  }
}

# Through inserted buffers to the sinks that they serve
proc terminal_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port [$bterm getName] $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_buffer_step [cell_class $inst]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list [iterm_kind $iterm] "[$inst getName]/[[$iterm getMTerm] getName]" $iterm]
      }
    }
  }
  return $sinks
}

proc location {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Escaped names in the database lose their backslashes in the timer
proc sta_pin {name} {
  get_pins [string map {\\ {}} $name]
}

# -----------------------------------------------------------------------------
# Hold buffers by the check that they serve
# -----------------------------------------------------------------------------

# Each sink behind hold buffers is read once: its hold slack, its worst
# hold path's start, the hold buffers' own delay on that path and the clock
# arrivals at both ends.
set hold_sinks [dict create]
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "hold"} { continue }
  foreach sink [terminal_sinks [[$inst findITerm Y] getNet]] {
    lassign $sink kind name term
    dict lappend hold_sinks $name $inst
    dict set sink_kind $name $kind
    dict set sink_term $name $term
  }
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port [get_full_name $pin]"
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $cell]} { return SRAM }
  if {$cell eq "attn_tile"} { return tile }
  if {[string match *DFF* $cell] || [string match SDF* $cell]} { return register }
  if {[string match ICG* $cell]} { return "clock gate" }
  return "other $cell"
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $cell]} { return SRAM }
  if {$cell eq "attn_tile"} { return tile }
  if {[string match *DFF* $cell] || [string match SDF* $cell]} {
    return "register [get_property $pin name]"
  }
  return "other $cell"
}

set rows {}
foreach name [dict keys $hold_sinks] {
  set kind [dict get $sink_kind $name]
  set buffers [lsort -unique [dict get $hold_sinks $name]]
  if {$kind eq "port"} {
    set pin [get_ports $name]
  } else {
    set pin [sta_pin $name]
  }
  # Behind logic the check lies further on, at the end of the worst path
  # through the sink.
  if {$kind eq "logic"} {
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  }
  if {![llength $paths]} {
    lappend rows [list $name $kind untimed [llength $buffers] 0 0 "" ""]
    continue
  }
  set path [lindex $paths 0]
  if {$kind eq "logic"} {
    set kind "[end_kind [get_property $path endpoint]] via logic"
  }
  set slack [expr {[get_property $path slack]}]
  set start [get_property $path startpoint]
  set start_class [start_kind $start]

  # Delay of the hold buffers on this path, with the wires between and
  # after them: every step that leaves a hold buffer's pin
  set chain 0.0
  set previous_arrival 0.0
  set previous_hold 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell_name ""
    if {![get_property $point_pin is_port]} {
      set cell_name [get_full_name [get_property $point_pin instance]]
    }
    if {$previous_hold} {
      set chain [expr {$chain + $arrival - $previous_arrival}]
    }
    set previous_hold [regexp {^hold_?[0-9]+$} $cell_name]
    set previous_arrival $arrival
  }

  # Clock arrivals at the launching and capturing registers
  set skew ""
  set capture_clock [get_property $path endpoint_clock_pin]
  if {$start_class eq "register" && $capture_clock ne "" && [llength $capture_clock]} {
    set launch [get_property [get_pins -of_objects [get_property $start instance] -filter "is_clock"] arrival_min_rise]
    set capture [get_property $capture_clock arrival_max_rise]
    set skew [expr {$capture - $launch}]
  }

  # Distance from the start to the sink
  set distance ""
  if {![get_property $start is_port]} {
    set start_inst [$block findInst [get_full_name [get_property $start instance]]]
    if {$start_inst ne "NULL"} {
      lassign [$start_inst getLocation] sx sy
      lassign [location [dict get $sink_term $name]] tx ty
      set distance [expr {abs($sx / double($dbu) - $tx) + abs($sy / double($dbu) - $ty)}]
    }
  }
  lappend rows [list $name $kind $start_class [llength $buffers] $slack $chain $skew $distance]
}

# -----------------------------------------------------------------------------
# Other repair buffers by the net that they serve
# -----------------------------------------------------------------------------

# Every inserted buffer belongs to the tree of one driver. A tree is
# described by its driver, its number of sinks and the span of those sinks.
set trees [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {![is_buffer_step $class] || $class eq "hold"} { continue }
  lassign [root_driver [[$inst findITerm A] getNet]] kind name term
  dict lappend trees $name $class
  dict set tree_kind $name $kind
  dict set tree_term $name $term
}

set tree_rows {}
foreach name [dict keys $trees] {
  set term [dict get $tree_term $name]
  set sinks 0
  set kinds [dict create]
  set xs {}
  set ys {}
  if {$term ne ""} {
    foreach sink [terminal_sinks [$term getNet]] {
      incr sinks
      dict incr kinds [lindex $sink 0]
      lassign [location [lindex $sink 2]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span 0.0
  if {[llength $xs]} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set steps [dict create]
  foreach class [dict get $trees $name] { dict incr steps $class }
  set main_sink [lindex [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0]
  lappend tree_rows [list $name [dict get $tree_kind $name] [llength [dict get $trees $name]] \
                      $sinks $main_sink $span $steps]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set handle [open $::env(REPORT) w]
puts $handle "level       $design ($::env(STAGE), hold at $corner, scan inputs timed)"
puts $handle ""
puts $handle [format "%-12s %8s %10s" class cells area_um2]
foreach class [lsort [dict keys $counts]] {
  puts $handle [format "%-12s %8d %10.1f" $class [dict get $counts $class] [dict get $area $class]]
}

# Hold sinks grouped by the start and the pin they protect
proc median {values} {
  set values [lsort -real $values]
  if {![llength $values]} { return 0 }
  lindex $values [expr {[llength $values] / 2}]
}

set groups [dict create]
foreach row $rows {
  lassign $row name kind start buffers slack chain skew distance
  if {[string match "port *" $start]} {
    regsub {\[[0-9]+\]$} $start {[*]} start
  }
  set key "$start -> $kind"
  dict lappend groups $key $row
}
puts $handle ""
puts $handle "Hold buffers by path (start -> sink pin), slacks and delays in ps at $corner. chain: the"
puts $handle "hold buffers' delay with the wires between and after them. gap: the capturing clock's"
puts $handle "late arrival less the launching clock's early one, before common-path credit."
puts $handle [format "%-44s %6s %7s %9s %9s %9s %9s" path sinks buffers slack_med chain_med gap_med dist_um]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set buffers 0
  set slacks {}
  set chains {}
  set skews {}
  set distances {}
  foreach row $members {
    lassign $row name kind start count slack chain skew distance
    incr buffers $count
    if {$start ne "untimed"} { lappend slacks $slack; lappend chains $chain }
    if {$skew ne ""} { lappend skews $skew }
    if {$distance ne ""} { lappend distances $distance }
  }
  puts $handle [format "%-44s %6d %7d %9.1f %9.1f %9s %9s" $key [llength $members] $buffers \
    [median $slacks] [median $chains] \
    [expr {[llength $skews] ? [format %.1f [median $skews]] : "-"}] \
    [expr {[llength $distances] ? [format %.1f [median $distances]] : "-"}]]
}

# Repair trees, largest first
set tree_rows [lsort -index 2 -integer -decreasing $tree_rows]
set by_kind [dict create]
foreach row $tree_rows {
  lassign $row name kind buffers sinks main_sink span steps
  dict set by_kind $kind [expr {[dict_value $by_kind $kind 0] + $buffers}]
}
puts $handle ""
puts $handle "Repair buffers other than hold, by the kind of driver they serve"
foreach kind [lsort [dict keys $by_kind]] {
  puts $handle [format "  %-20s %7d" $kind [dict get $by_kind $kind]]
}
puts $handle ""
puts $handle "Largest repair trees (buffers, sinks, main sink kind, span of the sinks)"
puts $handle [format "%-60s %7s %6s %-14s %8s  %s" driver buffers sinks "main sink" span_um steps]
foreach row [lrange $tree_rows 0 39] {
  lassign $row name kind buffers sinks main_sink span steps
  puts $handle [format "%-60s %7d %6d %-14s %8.1f  %s" $name $buffers $sinks $main_sink $span $steps]
}
set small 0
set small_buffers 0
foreach row $tree_rows {
  if {[lindex $row 2] <= 2} { incr small; incr small_buffers [lindex $row 2] }
}
puts $handle ""
puts $handle "Trees: [llength $tree_rows], of them $small with one or two buffers ($small_buffers buffers)"
close $handle

# Raw rows for later reading
set handle [open $::env(REPORT).hold.tsv w]
foreach row $rows { puts $handle [join $row \t] }
close $handle
set handle [open $::env(REPORT).trees.tsv w]
foreach row $tree_rows { puts $handle [join $row \t] }
close $handle
puts [exec cat $::env(REPORT)]
