# -----------------------------------------------------------------------------
# change.tcl : register map revision 2 on spares, metal only
# -----------------------------------------------------------------------------

# Environment: START (the routed top base) and BUILD_DIR. Every cell keeps
# its master and place, fill included: spare gates beside the register
# block are connected by new wiring, and the released gates that they
# replace are left with open outputs.

source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/spares/settings.tcl

read_db $::env(START)
set block [ord::get_db_block]

# Spares are taken from the islands nearest the read data register.
set anchor [$block findInst {u_regs.core_rdata[6]$_DFFE_PP_}]
if {$anchor eq "NULL"} { error "change.tcl: no read data register" }
lassign [$anchor getLocation] anchor_x anchor_y

set changed [dict create]
proc touch {net} { dict set ::changed [$net getName] 1 }

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "change.tcl: no net $name" }
  return $net
}

# A free spare of the kind: its output still open, nearest the anchor
proc take_spare {kind} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![regexp "^${::spare_prefix}\\d+_${kind}_\\d+$" [$inst getName]]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $::anchor_x, $y - $::anchor_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "change.tcl: no free spare $kind" }
  puts [format "change.tcl: %s, %.1f um from the read data register" [$best getName] [expr {$best_distance / 1000.0}]]
  return $best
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
proc drive {inst name} {
  set target [net $name]
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      puts "change.tcl: [[$iterm getInst] getName] no longer drives $name"
      $iterm disconnect
    }
  }
  [$inst findITerm Y] connect $target
  touch $target
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $name
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# ID bit 4 reads 0: its partial read data is forced low when the ID is
# selected (_22340_).
set gate [take_spare nor2]
wire  $gate A eco_net164623
wire  $gate B _22340_
drive $gate _22353_

# ID bit 5 reads 1: the last term of its read data is forced high when the
# ID is selected (eco_net164624 is its complement).
set gate [take_spare nand2]
wire  $gate A eco_net164252
wire  $gate B eco_net164624
drive $gate _22358_

# STATUS bit 6 reads load_wait_carrier: STATUS selected (_22324_ low) and the
# carrier set (its QN low) join the partial read data of bit 6.
set gate [take_spare nor2]
wire  $gate A _22324_
wire  $gate B eco_net164148
drive $gate [new_net rev2_status_load_wait]
set gate [take_spare nor2]
wire  $gate A eco_net164248
wire  $gate B rev2_status_load_wait
drive $gate _22362_

# STATUS bit 7 reads output_wait_carrier: the same term clears the factor
# of the read multiplexer that holds the counters of bit 7.
set gate [take_spare nor2]
wire  $gate A _22324_
wire  $gate B eco_net164149
drive $gate [new_net rev2_status_output_wait]
set gate [take_spare inv]
wire  $gate A eco_net164637
drive $gate [new_net rev2_bit7_counters_n]
set gate [take_spare nor2]
wire  $gate A rev2_bit7_counters_n
wire  $gate B rev2_status_output_wait
drive $gate [new_net rev2_bit7_counters]
wire  [$block findInst _38558__eco164564] C2 rev2_bit7_counters

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

set handle [open $build_dir/route_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
puts "change.tcl: [dict size $changed] nets changed"

write_db  $build_dir/change.odb
write_def $build_dir/patched.def
