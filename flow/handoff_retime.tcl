# -----------------------------------------------------------------------------
# handoff_retime.tcl : hand-off netlist, parasitics and constraints timed
# -----------------------------------------------------------------------------

# Environment: CORNER (SS or FF), MODE (func or shift), HANDOFF (the
# hand-off folder), TILE_VIEWS, SEQ_LIBS and OUT. Nothing of the project's
# flow is read, only the hand-off views, the kit's Liberty and the tile's
# Liberty views. Each mode is timed in a run of its own, since the written
# constraints add their port delays to those already set.

# The kit's clock gates pass a clock edge in this timer only under the
# condition of their arcs, which scan_en at 1 leaves false in shift mode, so
# every register behind a gate would go untimed there. SEQ_LIBS names a
# run-time copy of the kit's flop Liberty without those conditions, as
# sign-off reads it.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set handoff $::env(HANDOFF)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# A hand-off with constraints for each corner is timed on this corner's.
set constraints $handoff/mushroom_attn.$mode.sdc
if {[file exists $handoff/mushroom_attn.$mode.$corner.sdc]} {
  set constraints $handoff/mushroom_attn.$mode.$corner.sdc
}

foreach file [list $handoff/mushroom_attn.v $handoff/mushroom_attn.spef $constraints \
                $::env(TILE_VIEWS)/attn_tile_$corner.lib] {
  if {![file readable $file]} { error "handoff_retime.tcl: $file is missing" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set folder [expr {$group eq "SEQ" ? $::env(SEQ_LIBS) : $lib_dir}]
    foreach file [glob $folder/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $::env(TILE_VIEWS)/attn_tile_$corner.lib

read_verilog $handoff/mushroom_attn.v
link_design mushroom_attn
read_spef $handoff/mushroom_attn.spef

# A driver with loads and no parasitics is a failure, tie cells aside.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "handoff_retime.tcl: the parasitic annotation report is unreadable"
}
set bare 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin] || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
    incr bare
  }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

read_sdc $constraints

set handle [open $::env(OUT) w]
puts $handle "# corner $corner, mode $mode, $unannotated unannotated drivers, $bare of them with loads"
puts $handle [format "%s setup %s %.1f" $mode $corner [sta::worst_slack -max]]
puts $handle [format "%s hold %s %.1f" $mode $corner [sta::worst_slack -min]]
sta::redirect_string_begin
report_checks -path_delay min_max -group_path_count 5 -format end
puts $handle [sta::redirect_string_end]
close $handle
puts [exec cat $::env(OUT)]
if {$bare} { error "handoff_retime.tcl: $bare drivers with loads have no parasitics" }
