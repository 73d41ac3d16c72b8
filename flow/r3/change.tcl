# -----------------------------------------------------------------------------
# change.tcl : register map revision 3 on spares, metal only
# -----------------------------------------------------------------------------

# Environment: START (the routed top base), BUILD_DIR, EDITS (the base's
# edit file in flow/r3), SURVEY (the leaf surveys of the base at FF, one
# file a mode) and CHAINS_IN (the base's stitching log). Every cell keeps its
# master and place, fill included. Two spare flops become the synchronizer
# of the cfg_rst_n pin, spare gates join its output to the access term and
# bit 4 of the ID, and the gates that they replace keep their inputs with
# open outputs.

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/spares/settings.tcl
source flow/eco/scan.tcl

read_db $::env(START)
set block [ord::get_db_block]

set changed [dict create]
proc touch {net} { dict set ::changed [$net getName] 1 }

proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "change.tcl: no instance $name" }
  return $inst
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "change.tcl: no net $name" }
  return $net
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "change.tcl: $name/$pin is open" }
  return [$net getName]
}

proc master_of {name} { [[inst $name] getMaster] getName }

proc expect {what condition} {
  if {![uplevel 1 [list expr $condition]]} { error "change.tcl: the base differs from the edit plan: $what" }
}

# Pin moved onto a net, from its tie cell or from the net it was on
proc wire {inst pin name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect [net $name]
  touch [net $name]
}

# Net taken over by a new driver; the old driver's output is left open
proc drive {inst pin name} {
  set target [net $name]
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      puts "change.tcl: [[$iterm getInst] getName] no longer drives $name"
      $iterm disconnect
    }
  }
  [$inst findITerm $pin] connect $target
  touch $target
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $name
}

# -----------------------------------------------------------------------------
# Island plan
# -----------------------------------------------------------------------------

# The edit file names the anchor (the request synchronizer), the spares that
# the change needs by kind, and the edits. Spares come from the island
# nearest the anchor that holds them all; what it lacks comes from the next.
source $::env(EDITS)

set anchor [inst $anchor_name]
set islands {}
foreach spare_inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_tielo$" [$spare_inst getName] -> number]} {
    lappend islands [list [distance $anchor $spare_inst] $number]
  }
}
set islands [lsort -integer -index 0 $islands]

proc free_spare {number kind} {
  foreach candidate [lsort [dict keys $::island_cells]] {
    if {![regexp "^${kind}(_\\d+)?$" $candidate]} continue
    set spare [$::block findInst [format "%s%s_%s" $::spare_prefix $number $candidate]]
    if {$spare eq "NULL" || [dict exists $::taken [$spare getName]]} continue
    set output [expr {[string match sdfh* $kind] ? "QN" : "Y"}]
    if {[[$spare findITerm $output] getNet] ne "NULL"} continue
    return $spare
  }
  return ""
}

set taken [dict create]
proc take_spare {kind} {
  foreach island $::islands {
    lassign $island length number
    set spare [free_spare $number $kind]
    if {$spare ne ""} {
      dict set ::taken [$spare getName] 1
      puts [format "change.tcl: %s, %.1f um from %s" [$spare getName] [expr {$length / 1000.0}] $::anchor_name]
      return $spare
    }
  }
  error "change.tcl: no free spare $kind"
}

# -----------------------------------------------------------------------------
# Clock leaf
# -----------------------------------------------------------------------------

# The leaf of the request synchronizer or of core_ack whose sinks have the
# most hold slack at FF in both modes (the surveys of the base), and never
# one behind a clock gate, whose clock stops.
set best_leaf ""
set best_slack ""
foreach leaf [lsort -unique [lmap name $leaf_anchors { pin_net $name CLK }]] {
  set worst ""
  foreach survey [split $::env(SURVEY)] {
    set handle [open $survey]
    foreach line [split [read $handle] \n] {
      if {[regexp "^leaf [string map {[ \\[ ] \\]} $leaf] +\\d+ sinks, worst hold (\\S+) ps" $line -> slack]} {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
    }
    close $handle
  }
  if {$worst eq ""} { error "change.tcl: leaf $leaf is in no survey" }
  puts "change.tcl: leaf $leaf, worst hold of its sinks $worst ps"
  if {$best_slack eq "" || $worst > $best_slack} {
    set best_leaf $leaf
    set best_slack $worst
  }
}

set net [net $best_leaf]
for {set depth 0} {$depth < 40} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} break
  if {[regexp {^ICG} [[$driver getMaster] getName]]} {
    error "change.tcl: leaf $best_leaf is behind the clock gate [$driver getName]"
  }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
  }
  if {$input eq ""} break
  set net $input
}
expect "leaf $best_leaf reaches the core_clk port" {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "core_clk"}
puts "change.tcl: the new flops take leaf $best_leaf"

# -----------------------------------------------------------------------------
# Synchronizer of the cfg reset pin
# -----------------------------------------------------------------------------

# Stage 1 samples the pin's net where it enters the cfg domain's own
# synchronizer, stage 2 samples stage 1's inverted output, so stage 2's
# inverted output is the pin's level two edges late.
set pin_net [pin_net u_reset.u_cfg_sync.stage1\$_DFF_P_ D]
set pin_driver ""
foreach iterm [[net $pin_net] getITerms] {
  if {[$iterm isOutputSignal]} { set pin_driver [$iterm getInst] }
}
expect "the cfg synchronizer's input is the cfg_rst_n port through one buffer" \
  {$pin_driver ne "" && [[[$pin_driver findITerm A] getNet] getName] eq "cfg_rst_n"}

set stage1 [take_spare sdfh]
set stage2 [take_spare sdfh]
wire $stage1 CLK $best_leaf
wire $stage2 CLK $best_leaf
wire $stage1 D $pin_net
[$stage1 findITerm QN] connect [net [new_net r3_cfg_pin_stage1_n]]
wire $stage2 D r3_cfg_pin_stage1_n
[$stage2 findITerm QN] connect [net [new_net r3_cfg_released]]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Both flops enter the core chain link nearest to them whose two ends sit on
# the same leaf, so that the shift hops keep the chain's clock order; stage
# 1 follows the link's first flop and stage 2 leads into its second.
set best_link ""
set best_length ""
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  if {$clock ne "core_clk"} continue
  set order [chain_order $block $scan_in $scan_out]
  for {set i 1} {$i < [llength $order]} {incr i} {
    set first [lindex $order [expr {$i - 1}]]
    set second [lindex $order $i]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set second_leaf [[[$second findITerm CLK] getNet] getName]
    if {$first_leaf ne $best_leaf || $second_leaf ne $best_leaf} continue
    if {[[[$second findITerm SI] getNet] getName] ne [[[$first findITerm QN] getNet] getName]} continue
    set length [expr {[distance $stage1 $first] + [distance $stage2 $second]}]
    if {$best_length eq "" || $length < $best_length} {
      set best_length $length
      set best_link [list $scan_in $first $second]
    }
  }
}
if {$best_link eq ""} { error "change.tcl: no core chain link on leaf $best_leaf" }
lassign $best_link link_chain link_first link_second
puts [format "change.tcl: stitched into %s between %s and %s, %.1f um of hops" $link_chain \
  [$link_first getName] [$link_second getName] [expr {$best_length / 1000.0}]]

set link_net [[[$link_first findITerm QN] getNet] getName]
set enable_net [[[$link_second findITerm SE] getNet] getName]
wire $stage1 SI $link_net
wire $stage2 SI r3_cfg_pin_stage1_n
wire $link_second SI r3_cfg_released
wire $stage1 SE $enable_net
wire $stage2 SE $enable_net

# -----------------------------------------------------------------------------
# Access term and ID
# -----------------------------------------------------------------------------

apply_edits

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# The stitching log of the base with the longer chain, in the form that the
# scan check reads
set handle [open $::env(CHAINS_IN)]
set log [read $handle]
close $handle
set out [open $build_dir/scan_chains.log w]
set found 0
foreach line [split $log \n] {
  if {[regexp {scan_stitch\.tcl: chain (\S+) to (\S+) holds (\d+) flops of (\w+)} $line -> scan_in scan_out length clock]} {
    if {$scan_in eq $link_chain} {
      set length [expr {$length + 2}]
      set link_length $length
      incr found
    }
    puts $out "scan_stitch.tcl: chain $scan_in to $scan_out holds $length flops of $clock"
  }
}
close $out
if {$found != 1} { error "change.tcl: chain $link_chain is not in $::env(CHAINS_IN) once" }
set traced [llength [chain_order $block $link_chain [string map {scan_in scan_out} $link_chain]]]
if {$traced != $link_length} { error "change.tcl: chain $link_chain traced with $traced flops, $link_length expected" }
puts "change.tcl: chain $link_chain traced with $traced flops"

set handle [open $build_dir/route_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
set handle [open $build_dir/spares_used.txt w]
puts $handle [join [lsort [dict keys $taken]] \n]
close $handle
puts "change.tcl: [dict size $taken] spares used, [dict size $changed] nets changed"

write_db  $build_dir/change.odb
write_def $build_dir/patched.def

# The changed netlist before routing, without taps and fill: the netlist of
# the change that routing must keep
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/change.v
