# -----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by placed location
# -----------------------------------------------------------------------------

# Needs scan_chains and chain_end_exclude. The chains of one clock share its
# flops equally. Each chain takes a strip of the die from west to east, runs
# north along the strip's west half and back south along its east half, so
# that both ends lie near the pins on the south edge. SDFH has QN only, so
# every chain inverts at each flop.

set block [ord::get_db_block]

proc scan_net_of {block iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Scan flops by clock
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan_stitch.tcl: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend flops_of [get_name [lindex $clocks 0]] $inst
}

# Chains by clock
set chains_of [dict create]
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 2] $chain
}
dict for {clock flops} $flops_of {
  if {![dict exists $chains_of $clock]} {
    error "scan_stitch.tcl: [llength $flops] flops of $clock have no chain"
  }
}

proc centre {inst axis} {
  set box [$inst getBBox]
  expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

dict for {clock chains} $chains_of {
  set flops [dict get $flops_of $clock]
  set count [llength $chains]
  set keyed {}
  foreach inst $flops { lappend keyed [list [centre $inst x] [centre $inst y] $inst] }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]

  for {set c 0} {$c < $count} {incr c} {
    lassign [lindex $chains $c] scan_in scan_out
    set strip [lrange $keyed [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap item [concat $north $south] { lindex $item 2 }]

    # Move an excluded register off the end of the chain
    while {[llength $chain_end_exclude]} {
      set last [[lindex $order end] getName]
      set excluded 0
      foreach pattern $chain_end_exclude {
        if {[string match $pattern $last]} { set excluded 1 }
      }
      if {!$excluded} break
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # Stitch
    set previous [scan_net_of $block [$block findBTerm $scan_in] $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_net_of $block [$inst findITerm QN] [$inst getName]__qn]
    }

    # Scan output: drop the constant that the RTL drives, then tie on the chain
    set port [$block findBTerm $scan_out]
    set old  [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      set dead [list $old]
      while {[llength $dead]} {
        set net  [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {[$net getBTermCount] > 0} continue
        set sinks 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr sinks }
        }
        if {$sinks > 0} continue
        foreach iterm [$net getITerms] {
          set driver [$iterm getInst]
          if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} continue
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend dead [$input getNet] }
          }
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
      }
    }
    $port connect $previous
    puts "scan_stitch.tcl: chain $scan_in to $scan_out holds [llength $order] flops of $clock"
  }
}
