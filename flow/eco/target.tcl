# -----------------------------------------------------------------------------
# target.tcl : new netlist with the released scan chains
# -----------------------------------------------------------------------------

source flow/eco/settings.tcl
source flow/common/libraries.tcl

read_verilog $eco_synth
link_design $design
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# -----------------------------------------------------------------------------
# Released chains
# -----------------------------------------------------------------------------

# Each released flop keeps its place in its chain, so that the netlist
# update sees no change on the shift path. New flops are left off the chains
# until they are placed.
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set chains [dict create]
set released_flops [dict create]
set handle [open $eco_orders]
while {[gets $handle line] >= 0} {
  lassign $line scan_in scan_out clock position name
  dict lappend chains [list $scan_in $scan_out] $name
  dict set released_flops [regsub {\$_[A-Z0-9_]+_$} $name {}] $name
}
close $handle

# Synthesis names a register after the RTL and adds the kind of flop it
# inferred ($_DFF_P_, $_SDFF_PP0_ and so on), which can differ between runs
# for an unchanged register. Such a register takes its released name, so
# that the update pairs it with the placed flop.
set renamed 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  set base [regsub {\$_[A-Z0-9_]+_$} $name {}]
  if {![dict exists $released_flops $base]} { continue }
  set old [dict get $released_flops $base]
  if {$old ne $name} {
    $inst rename $old
    incr renamed
  }
}
puts "target.tcl: $renamed registers take their released names"

set missing 0
dict for {ends names} $chains {
  lassign $ends scan_in scan_out
  set previous [output_net $block [$block findBTerm $scan_in] $scan_in]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "target.tcl: released flop $name is not in the new netlist"
      incr missing
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] [$inst getName]__qn]
  }

  # The RTL drives the scan output low, and its tie cell goes with it.
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]] &&
          [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$old getITerms]] && ![$old getBTermCount]} { odb::dbNet_destroy $old }
  }
  $port connect $previous
  puts "target.tcl: chain $scan_in restitched over [llength $names] released flops"
}

set open 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr open }
}
puts "target.tcl: $missing released flops missing, $open new flops off the chains"

write_verilog $eco_target
