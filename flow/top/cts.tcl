# -----------------------------------------------------------------------------
# cts.tcl : top clock trunk, branches and timing repair
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl

read_db $build_dir/place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/power.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Control inputs fan straight into logic, and the tile scan outputs cross
# the die to the east edge, so every switching port gets a buffer.
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The trunk runs east from the west clock pin over the K/V macros, with a
# buffer in each K/V channel, and ends in the center logic. Points in um.
set trunk_cell   BUFx12f_ASAP7_75t_L
set trunk_points {
  {6.0   162.0}
  {36.9  162.0}
  {84.9  162.0}
  {137.0 150.0}
}

set trunk_net core_clk
set trunk_cells {}
foreach point $trunk_points {
  set stage [llength $trunk_cells]
  set buffer [insert_buffer -buffer_cell $trunk_cell -net $trunk_net -location $point \
                -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  lappend trunk_cells $buffer
  set trunk_net [[$buffer findITerm Y] getNet]
}
set tap_net $trunk_net
detailed_placement
foreach buffer $trunk_cells {
  $buffer setPlacementStatus FIRM
  puts [format "cts.tcl: trunk %s at %.2f %.2f from %s to %s" [$buffer getName] \
    {*}[lmap v [$buffer getLocation] { expr {$v / double($dbu)} }] \
    [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]]
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# The six codes and bias SRAMs sit on the clock itself. Left on it, the
# tree builder puts them on one macro tree with the tiles and clocks them
# far from the registers, so their pins are taken off here and hung on
# the register tree once it stands.
set hung_pins {}
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $small_sram_masters} {
    lappend hung_pins $iterm
    $iterm disconnect
  }
}
puts "cts.tcl: [llength $hung_pins] SRAM clock pins taken off the tree"

# The tree is built from the clock ports, so that gated branches are
# balanced against the rest. Built from the tap net alone, every clock gate
# was taken for a register and the gated registers came 250 ps late.
# dont_touch keeps the trunk as placed.
foreach buffer $trunk_cells {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm A] getNet] getName]]
}

# Estimates use M5, on which the upper levels of the tree are routed,
# instead of the platform's clock wire value of about 51 ohm/um.
set_wire_rc -clock -layer M5

# Targets at SS, in ps, as in the tile. The slew aim leaves room for the
# routed wires under the 60 ps limit at TT.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer  BUFx12f_ASAP7_75t_L
set tree_skew    50
set tree_slew    48

set tree_options [list -root_buf $root_buffer -buf_list $tree_buffers]
source $hooks/tree_options.tcl
if {[info exists power_tree_options]} { lappend tree_options {*}$power_tree_options }
clock_tree_synthesis {*}$tree_options

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pin, fed from the tree
# net near it whose arrival lets the pin lead the registers by about 40 ps.
# That lead keeps the macros' hold demand small. A far net costs 0.3 ps/um,
# and the buffer stands just outside the macro's pin edge.
set sram_lead      40.0
set sram_buffer    BUFx8_ASAP7_75t_L
set sram_buffer_ps 25.0
set distance_cost  0.3

# Pins off the tree read -INF and are left out of the mean.
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > -1e6} { lappend arrivals $arrival }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set sram_target   [expr {$register_mean - $sram_lead - $sram_buffer_ps}]

# Tree nets below the tap, each with its arrival and the place of its driver
set candidates {}
set pending [list $tap_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend candidates [list $output $arrival {*}[$inst getLocation]]
    lappend pending $output
  }
}
puts "cts.tcl: [llength $candidates] tree nets below the tap"

# Net nearest in arrival and place to a target, in ps
proc nearest_net {candidates target x y} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
    set cost [expr {abs($arrival - $target) + $::distance_cost * $distance}]
    if {$cost < $best_cost} { set best $net; set best_cost $cost }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster $sram_buffer]
set sram_buffers {}
foreach iterm $hung_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A cell and a net of one name break the netlist readers, so the two differ.
  set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  set net    [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [nearest_net $candidates $sram_target $x $y]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[[$iterm getInst] getBBox] getBox]
  set side [expr {$x - [$macro xMin] < [$macro xMax] - $x ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $buffer $iterm $x $y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The first choice guesses the delay from the net to the pin. The second
# takes the delay as measured and moves the buffer's input once.
foreach entry $sram_buffers {
  lassign $entry buffer iterm x y
  set input [$buffer findITerm A]
  set pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"]
  set delay [expr {[get_property $pin arrival_max_rise] -
                   [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  set best [nearest_net $candidates [expr {$register_mean - $sram_lead - $delay}] $x $y]
  $input disconnect
  $input connect $best
  puts [format "cts.tcl: %s hung on %s, %.1f ps from net to pin" \
    [[$iterm getInst] getName] [$best getName] $delay]
}

# SRAMs behind a clock gate (the K/V banks, and every SRAM of the q6
# derivative) are on a branch that the tree builder balances with the
# registers. The gate's clock input is moved to an earlier net instead, by
# the measured delay from it to its latest SRAM.
set gated_sram_masters [concat $kv_sram_master $small_sram_masters]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  set latest ""
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} { continue }
      if {[[$inst getMaster] getName] in $gated_sram_masters} {
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$latest eq ""} { continue }

  set input [$gate findITerm CLK]
  set delay [expr {$latest - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
  set box [$gate getBBox]
  set best [nearest_net $candidates [expr {$register_mean - $sram_lead - $delay}] \
              [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $input disconnect
  $input connect $best
  puts [format "cts.tcl: %s hung on %s, %.1f ps from net to its latest SRAM" \
    [$gate getName] [$best getName] $delay]
}
estimate_parasitics -placement
global_connect
detailed_placement
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

source flow/common/scan_reorder.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Most hold repair at the top is on the scan inputs of chained flops, about
# 3,000 of them within 10 ps at FF. A 10 ps margin as in the tile took 3,653
# buffers here and crowded the global route, so the top keeps 5 ps.
set hold_margin 5

# Setup is repaired only where it fails, since a repair with slack to
# spare gives it away for area, which added hold buffers here.
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup
}
recover_power
set hold_options {}
source $hooks/hold_options.tcl
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use [get_lib_cells $hold_delay_cells]

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
check_placement

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set stage cts
source flow/common/placed_report.tcl
source flow/common/clock_report.tcl
source flow/top/clock_targets.tcl
