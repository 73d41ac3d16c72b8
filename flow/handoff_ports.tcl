# -----------------------------------------------------------------------------
# handoff_ports.tcl : flat port timing to compare with the hand-off Liberty
# -----------------------------------------------------------------------------

# Environment: CORNER (SS or FF), TOP_NETLIST, TILE_NETLIST, TOP_SPEF,
# TILE_SPEF and OUT, a table of one row per port, and CORE_PERIOD, the
# grade's period of core_clk in ps (by default 1176, the 850 MHz product's).

set corner $::env(CORNER)
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file readable $::env($name)]} { error "handoff_ports.tcl: $name $::env($name) is missing" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Liberty alone, as in the flat timing, so that read_spef -path finds the tiles
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mushroom_attn

set tiles [get_cells -quiet -filter "ref_name == attn_tile" *]
if {[llength $tiles] != 8} { error "handoff_ports.tcl: [llength $tiles] tile instances linked, not 8" }
source $::env(FLOW_HOOKS)/timer_options.tcl

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The conditions under which the views wrote their Liberty: functional
# mode, the variation of the constraints, no port drivers, the outputs'
# load. Every port gets a zero delay on its own clock and no uncertainty,
# so the slack of a port gives its arc.
set core_period 1176.0
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]

set cfg_ports [lmap port [get_ports {cfg_rst_n reg_* scan_in[36] scan_out[36]}] { get_full_name $port }]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {core_clk cfg_clk scan_en}} continue
  set clock [expr {$name in $cfg_ports ? "cfg_clk" : "core_clk"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend ports [list $name $clock]
}

# The resets have no hold check, as in the constraints. Paths between the
# two clocks are no port's arc, so that a port timed on one clock reads only
# the flops of that clock.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Arcs
# -----------------------------------------------------------------------------

# An input's setup is the period less its setup slack and its hold the
# negative of its hold slack. An output's late clock-to-output is the period
# less its setup slack and its early one its hold slack. A port that no
# path reaches is written as none.
proc arc {value} {
  if {abs($value) > 1e20} { return none }
  format %.2f $value
}

set period [dict create core_clk $core_period cfg_clk 10000.0]
proc port_row {name clock} {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set setup_slack [get_property $port slack_max]
  set hold_slack  [get_property $port slack_min]
  set late [expr {abs($setup_slack) > 1e20 ? 1e30 : [dict get $::period $clock] - $setup_slack}]
  set early [expr {$direction eq "input" && abs($hold_slack) < 1e20 ? -$hold_slack : $hold_slack}]
  set slew [get_property [get_ports $clock] slew_max]
  return "$name\t$direction\t$clock\t[arc $late]\t[arc $early]\t[format %.2f $slew]"
}

set handle [open $::env(OUT) w]
puts $handle "port\tdirection\tclock\tlate\tearly\tclock_slew"
foreach entry $ports {
  puts $handle [port_row {*}$entry]
}

# Each port timed again on the other clock. A port with a path there (the
# cfg_rst_n pin of register map revision 3, whose synchronizer in core_clk
# it feeds) has an arc to both clocks, and a row for each.
set extra 0
foreach entry $ports {
  lassign $entry name clock
  set other [expr {$clock eq "core_clk" ? "cfg_clk" : "core_clk"}]
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    unset_input_delay $port
    set_input_delay 0 -clock $other $port
  } else {
    unset_output_delay $port
    set_output_delay 0 -clock $other $port
  }
  if {abs([get_property $port slack_max]) < 1e20 || abs([get_property $port slack_min]) < 1e20} {
    puts $handle [port_row $name $other]
    incr extra
  }
}
close $handle
puts "handoff_ports.tcl: [llength $ports] ports and $extra second clocks written to $::env(OUT)"
