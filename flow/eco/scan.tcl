# -----------------------------------------------------------------------------
# scan.tcl : trace and stitch scan chains on a database
# -----------------------------------------------------------------------------

proc scan_flop {inst} {
  regexp {^SDFH} [[$inst getMaster] getName]
}

# Scan inputs behind a net, through buffers, inverters and delay cells. Each
# load is {flop INST inverted} or {port BTERM inverted}.
proc scan_loads {net {depth 0} {inverted 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inverted]
    }
  }
  if {$depth > 8} { return $loads }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads [list flop $inst $inverted] }
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$inst findITerm Y] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} { continue }
      lappend loads {*}[scan_loads $output [expr {$depth + 1}] \
                          [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
  return $loads
}

# Flops of one chain in shift order, from its scan input to its scan output
proc chain_order {block scan_in scan_out} {
  set order {}
  set loads [scan_loads [[$block findBTerm $scan_in] getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      error "scan.tcl: chain $scan_in forks or ends after [llength $order] flops"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$inverted} { error "scan.tcl: chain $scan_in inverts between flops after [llength $order] flops" }
    if {$kind eq "port"} { break }
    lappend order $object
    set loads [scan_loads [[$object findITerm QN] getNet]]
  }
  if {[$object getName] ne $scan_out} {
    error "scan.tcl: chain $scan_in ends on [$object getName], not $scan_out"
  }
  return $order
}

# Shift order of every chain of scan_chains, as a dict scan_in -> flops
proc chain_orders {block} {
  set orders [dict create]
  foreach chain $::scan_chains {
    lassign $chain scan_in scan_out
    dict set orders $scan_in [chain_order $block $scan_in $scan_out]
  }
  return $orders
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre_of $a] xa ya
  lassign [centre_of $b] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]__qn]
    $iterm connect $net
  }
  return $net
}

# Adds flops of one clock to its chains. The chains share the flops so that
# their lengths stay within one of each other, and each flop goes to the
# nearest chain that has room. Returns the nets whose pins changed.
proc stitch_new_flops {block clock flops} {
  set orders [chain_orders $block]
  set chains [lmap chain $::scan_chains {
    expr {[lindex $chain 2] eq $clock ? [lindex $chain 0] : [continue]}
  }]
  if {![llength $chains]} { error "scan.tcl: no chain of $clock" }

  # Room in each chain, longest chains filled last
  set total [llength $flops]
  foreach scan_in $chains { incr total [llength [dict get $orders $scan_in]] }
  set share [expr {$total / [llength $chains]}]
  set extra [expr {$total % [llength $chains]}]
  set room [dict create]
  foreach scan_in [lsort -command [list by_length $orders] -decreasing $chains] {
    set length [expr {$share + ($extra > 0)}]
    incr extra -1
    set free [expr {$length - [llength [dict get $orders $scan_in]]}]
    if {$free < 0} { error "scan.tcl: chain $scan_in is longer than its share" }
    dict set room $scan_in $free
  }

  # Nearest chain with room
  set pairs {}
  foreach flop $flops {
    foreach scan_in $chains {
      set nearest ""
      foreach inst [dict get $orders $scan_in] {
        set length [distance $flop $inst]
        if {$nearest eq "" || $length < $nearest} { set nearest $length }
      }
      lappend pairs [list $nearest $flop $scan_in]
    }
  }
  set runs [dict create]
  set placed [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair length flop scan_in
    if {[dict exists $placed $flop] || [dict get $room $scan_in] == 0} { continue }
    dict set placed $flop $scan_in
    dict lappend runs $scan_in $flop
    dict incr room $scan_in -1
  }

  # Flops of one chain that lie near each other form a run, entered just
  # ahead of the chain's flop nearest to the run, so that no hop leaves the
  # neighbourhood of its flops but the two at the run's ends.
  set reach [expr {$::eco_scan_reach * [$block getDefUnits]}]
  set changed {}
  dict for {scan_in members} $runs {
    set clusters {}
    set left $members
    while {[llength $left]} {
      set cluster [list [lindex $left 0]]
      set left [lrange $left 1 end]
      for {set i 0} {$i < [llength $cluster]} {incr i} {
        set near [lmap flop $left { expr {[distance [lindex $cluster $i] $flop] <= $reach ? $flop : [continue]} }]
        lappend cluster {*}$near
        set left [lmap flop $left { expr {$flop in $near ? [continue] : $flop} }]
      }
      lappend clusters $cluster
    }

    foreach cluster $clusters {
      set order [dict get [chain_orders $block] $scan_in]
      set best ""
      foreach inst $order {
        foreach flop $cluster {
          set length [distance $flop $inst]
          if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $inst $flop] }
        }
      }
      lassign $best length entry first
      set run [list $first]
      set left [lmap flop $cluster { expr {$flop eq $first ? [continue] : $flop} }]
      while {[llength $left]} {
        set from [lindex $run end]
        set next [lindex $left 0]
        foreach flop $left {
          if {[distance $from $flop] < [distance $from $next]} { set next $flop }
        }
        lappend run $next
        set left [lmap flop $left { expr {$flop eq $next ? [continue] : $flop} }]
      }

      # Stitch: the run takes the entry's scan input net, and the entry the
      # run's last output
      set input [$entry findITerm SI]
      set previous [$input getNet]
      lappend changed $previous
      $input disconnect
      foreach flop $run {
        [$flop findITerm SI] connect $previous
        set previous [scan_output_net $block $flop]
      }
      $input connect $previous
      lappend changed $previous
      puts [format "scan.tcl: chain %s, run of %d new flops ahead of %s, %.1f um away" \
        $scan_in [llength $run] [$entry getName] [expr {$length / double([$block getDefUnits])}]]
    }
  }
  return $changed
}

proc by_length {orders a b} {
  expr {[llength [dict get $orders $a]] - [llength [dict get $orders $b]]}
}
