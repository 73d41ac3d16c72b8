# -----------------------------------------------------------------------------
# scan_reorder.tcl : reorder scan chains by clock arrival
# -----------------------------------------------------------------------------

# Needs scan_chains and a built clock tree. Chains are stitched by location
# before the tree, so a hop often runs from a register that the tree clocks
# early to one that it clocks late, and every such hop then takes hold
# buffers. Each chain keeps its registers, its first and its last, and the
# others are put in order of falling clock arrival, in bands of
# scan_arrival_band ps, nearest first within a band. A hop then gains hold
# slack between bands and sees no more than the band's width within one.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

# Repair cells on a hop: buffers, and inverters that repair puts in pairs
proc scan_buffer {inst} {
  expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
        [regexp {^(hold|load_slew|max_length|rebuffer|input|output|split|wire)_?[0-9]+$} [$inst getName]]}
}

# Scan inputs and the scan output behind a net. Repair may hang a scan
# input on any buffer or inverter pair of the net, so all of these are
# followed, the design's own a few stages deep, and an odd count of
# inverters is an error.
proc scan_loads {net {depth 0} {inverted 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  if {$depth > 4} { return $loads }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $inverted]
    } elseif {[regexp {^(BUF|INV)} $master] && [$inst findITerm Y] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} { continue }
      lappend loads {*}[scan_loads $output [expr {$depth + ![scan_buffer $inst]}] \
                          [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
  return $loads
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hop_length {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# Hops whose capturing register is clocked later than its launching one by
# more than a band, and the chain's length in um
proc chain_figures {order} {
  set late 0
  set length 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to   [lindex $order $i]
    if {[clock_arrival $to] - [clock_arrival $from] > $::scan_arrival_band} { incr late }
    incr length [hop_length $from $to]
  }
  list $late [expr {$length / double($::dbu)}]
}

set removed 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out

  # Present order, from the scan input
  set order {}
  set loads [scan_loads [[$block findBTerm $scan_in] getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      set names [lmap load $loads { [lindex $load 1] getName }]
      error "scan_reorder.tcl: chain $scan_in forks or ends after [llength $order] flops, at {$names}"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$inverted} {
      error "scan_reorder.tcl: chain $scan_in inverts between flops after [llength $order] flops"
    }
    if {$kind eq "port"} { break }
    lappend order $object
    set loads [scan_loads [[$object findITerm QN] getNet]]
  }
  if {[$object getName] ne $scan_out} {
    error "scan_reorder.tcl: chain $scan_in ends on [$object getName], not $scan_out"
  }
  lassign [chain_figures $order] late_before length_before

  # New order: first and last stay, the rest by band and distance
  set first  [lindex $order 0]
  set last   [lindex $order end]
  set middle [lrange $order 1 end-1]
  set bands [dict create]
  foreach inst $middle {
    dict lappend bands [expr {int(floor([clock_arrival $inst] / $scan_arrival_band))}] $inst
  }
  set new_order [list $first]
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set groups [dict create]
    foreach inst [dict get $bands $band] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Next leaf group: the one with the register nearest the chain's end.
    # Its registers follow nearest first, so that a hop leaves its leaf
    # only once per group and keeps the common clock path of the leaf.
    while {[dict size $groups]} {
      set from [lindex $new_order end]
      set best_group ""
      set best_length ""
      dict for {leaf members} $groups {
        foreach inst $members {
          set length [hop_length $from $inst]
          if {$best_length eq "" || $length < $best_length} {
            set best_group $leaf
            set best_length $length
          }
        }
      }
      set left [dict get $groups $best_group]
      dict unset groups $best_group
      while {[llength $left]} {
        set from [lindex $new_order end]
        set best 0
        set best_length [hop_length $from [lindex $left 0]]
        for {set i 1} {$i < [llength $left]} {incr i} {
          set length [hop_length $from [lindex $left $i]]
          if {$length < $best_length} { set best $i; set best_length $length }
        }
        lappend new_order [lindex $left $best]
        set left [lreplace $left $best $best]
      }
    }
  }
  lappend new_order $last

  # Stitch: each scan input takes the output net of the register before it
  for {set i 1} {$i < [llength $new_order]} {incr i} {
    set previous [lindex $new_order [expr {$i - 1}]]
    set input [[lindex $new_order $i] findITerm SI]
    $input disconnect
    $input connect [[$previous findITerm QN] getNet]
  }
  lassign [chain_figures $new_order] late_after length_after
  puts [format "scan_reorder.tcl: chain %s, %d flops, late hops %d -> %d, length %.0f -> %.0f um" \
    $scan_in [llength $new_order] $late_before $late_after $length_before $length_after]
}

# Buffers that served only old hops now drive nothing
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![scan_buffer $inst]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { continue }
    if {[$output getBTermCount] > 0} { continue }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} { continue }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set dead 1
  }
}
puts "scan_reorder.tcl: $removed buffers left without loads removed"
