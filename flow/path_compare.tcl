# -----------------------------------------------------------------------------
# path_compare.tcl : tile paths timed alone and in the flat design
# -----------------------------------------------------------------------------

# Environment: CORNER, CHECK (setup or hold), LEVEL (tile or flat), PATHS
# (lines of check, start register and data pin of the end register), TILE_NETLIST,
# TILE_SPEF, TOP_NETLIST, TOP_SPEF and OUT. Each path is reported in full, stage by stage, once in the tile
# alone and, in the flat design, once in every tile instance. TILE_FUNC_SDC
# and TOP_FUNC_SDC name a grade's functional constraints (by default those
# of the 850 MHz product).

set corner $::env(CORNER)
set level  $::env(LEVEL)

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

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

read_verilog $::env(TILE_NETLIST)
if {$level eq "tile"} {
  link_design attn_tile
  read_spef $::env(TILE_SPEF)
  set prefixes [list ""]
  set sdc constraints/attn_tile.func.sdc
  if {[info exists ::env(TILE_FUNC_SDC)]} { set sdc $::env(TILE_FUNC_SDC) }
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design -hier mushroom_attn
  read_spef $::env(TOP_SPEF)
  set prefixes {}
  foreach tile [get_cells -filter "ref_name == attn_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    lappend prefixes [get_full_name $tile]/
  }
  set sdc constraints/mushroom_attn.func.sdc
  if {[info exists ::env(TOP_FUNC_SDC)]} { set sdc $::env(TOP_FUNC_SDC) }
}
source $::env(FLOW_HOOKS)/timer_options.tcl
set ::clock_tree_built 1
read_sdc $sdc

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

set handle [open $::env(PATHS)]
set paths [split [string trim [read $handle]] \n]
close $handle

sta::redirect_file_begin $::env(OUT)
foreach line $paths {
  lassign $line check from to
  if {$check ne $::env(CHECK)} continue
  foreach prefix $prefixes {
    puts "== $check $prefix$from -> $prefix$to"
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -from [get_pins $prefix$from/CLK] -to [get_pins $prefix$to] \
      -fields {slew cap input_pins fanout} -digits 3 -format full_clock_expanded
  }
}
sta::redirect_file_end
