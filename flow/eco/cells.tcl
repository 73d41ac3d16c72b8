# -----------------------------------------------------------------------------
# cells.tcl : released and new cells of the ECO database
# -----------------------------------------------------------------------------

# Needs eco_cells, and legalize.tcl and scan.tcl for some procedures. Fill
# is left out throughout: it is laid again after routing wherever a gap is
# left.

proc read_released {path} {
  set cells [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    lassign $line name master x y orient
    dict set cells $name [list $master $x $y $orient]
  }
  close $handle
  return $cells
}
set released_cells [read_released $eco_cells]

proc is_fill {inst} { [$inst getMaster] isFiller }

proc is_released {inst} {
  dict exists $::released_cells [$inst getName]
}

proc new_cells {block} {
  lmap inst [$block getInsts] {
    expr {[is_fill $inst] || [is_released $inst] ? [continue] : $inst}
  }
}

# Released cells that are gone, moved or resized, as lists of names
proc released_changes {block} {
  set removed {}
  set moved {}
  set resized {}
  dict for {name cell} $::released_cells {
    lassign $cell master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend removed $name; continue }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  }
  list $removed $moved $resized
}

# Signal nets with pins on two or more cells or ports and no wire: those that
# the ECO touched since the released routing
proc touched_nets {block} {
  lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" ||
          [$net getITermCount] + [$net getBTermCount] < 2 ? [continue] : $net}
  }
}

# New cells by kind, for the step logs
proc cell_kinds {cells} {
  set kinds [dict create]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    regexp {^([A-Z]+[0-9]*)} $master -> kind
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set kind flop
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set kind [string tolower $kind]
    } else {
      set kind gate
    }
    dict incr kinds $kind
  }
  return $kinds
}

proc report_changes {step block} {
  lassign [released_changes $block] removed moved resized
  set added [new_cells $block]
  puts [format "%s: %d cells added (%s), %d released cells removed, %d moved, %d resized, %d nets touched" \
    $step [llength $added] [cell_kinds $added] [llength $removed] [llength $moved] [llength $resized] \
    [llength [touched_nets $block]]]
  list $added $removed $moved $resized
}

# Worst setup and hold at each loaded corner of the paths that pass a new
# cell or end on one. Writes REPORT.eco_setup.rpt and REPORT.eco_hold.rpt and
# returns a dict of figures in ps.
proc eco_timing {block report} {
  set cells [lmap inst [new_cells $block] { get_cells [$inst getName] }]
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set inputs  [get_pins -of_objects $cells -filter "direction == input"]
  set figures [dict create]
  foreach {kind delay} {setup max hold min} {
    set file $report.eco_$kind.rpt
    report_checks -path_delay $delay -through $outputs -group_path_count 5 -digits 1 \
      -fields {slew capacitance fanout} > $file
    report_checks -path_delay $delay -to $inputs -group_path_count 5 -digits 1 \
      -fields {slew capacitance fanout} >> $file
    foreach corner $::corners {
      set worst ""
      foreach ends [list [find_timing_paths -through $outputs -path_delay $delay -corner $corner] \
                         [find_timing_paths -to $inputs -path_delay $delay -corner $corner]] {
        foreach end $ends {
          set slack [get_property $end slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
      }
      dict set figures ${kind}_${corner}_ps $worst
    }
  }
  return $figures
}

proc flop {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }

# Placing order: the new cells of the mouth groups in the order of
# eco_beside, then flops, then gates, each by name
proc placing_order {cells} {
  set groups [lmap {pattern beside group} $::eco_beside { set group }]
  set first {}
  foreach group $groups {
    foreach inst $cells {
      if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $group} { lappend first $inst }
    }
  }
  set rest [lmap inst $cells { expr {$inst in $first ? [continue] : $inst} }]
  set flops [lmap inst $rest { expr {[flop $inst] ? $inst : [continue]} }]
  set gates [lmap inst $rest { expr {[flop $inst] ? [continue] : $inst} }]
  concat $first [lsort -command by_name $flops] [lsort -command by_name $gates]
}
proc by_name {a b} { string compare [$a getName] [$b getName] }

# New cells back onto legal places after a repair, where the repair put
# them, and the fill under them removed. A new buffer whose loads all lie in
# a mouth group joins that group first, so that the buffers that repair puts
# on a wait flop's inputs stand beside it and are placed with it.
proc legalize_new {step block} {
  set added [new_cells $block]
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst $added {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { continue }
      set groups {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set group [[$iterm getInst] getGroup]
          lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
        [$block findGroup [lindex $groups 0]] addInst $inst
        puts [format "%s: %s joins %s from %.1f %.1f" $step [$inst getName] [lindex $groups 0] \
          {*}[lmap v [centre_of $inst] { expr {$v / double([$block getDefUnits])} }]]
        set joined 1
      }
    }
  }
  set targets [dict create]
  foreach inst $added { dict set targets $inst [centre_of $inst] }
  set distances [legalize_cells $block [placing_order $added] $targets]
  puts [format "%s: %d new cells legalized, at most %.1f um from where they stood" \
    $step [llength $added] [lindex $distances 0 0]]
  foreach entry [lrange $distances 0 2] {
    lassign $entry length inst
    if {$length > 5.0} { puts [format "%s:   %-40s %5.1f um" $step [$inst getName] $length] }
  }
  puts "$step: [clear_fill $block $added] fill cells under new cells removed"
}

# Repair of the new logic and the touched nets alone: released cells and
# untouched nets, which still have their wires, are held for it. The scan
# enable is taken free for the slew repair, as in the top's own stages.
proc repair_new_logic {block setup_margin hold_margin} {
  foreach inst [$block getInsts] {
    if {[is_released $inst]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { $net setDoNotTouch 1 }
  }

  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::eco_slew_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  set hold_options {}
  source $::hooks/hold_options.tcl
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set_dont_use [get_lib_cells $::hold_delay_cells]

  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
}

# Pins of every signal net, to find the nets that a repair changes
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]]
  }
  return $pins
}

proc changed_nets {block before} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}
