# -----------------------------------------------------------------------------
# leaf_survey.tcl : hold slack of the register port's clock leaves
# -----------------------------------------------------------------------------

# Environment: START (a routed top), CORNER, MODE (func or shift), SPEF
# (sign-off's parasitics of that top at CORNER, or empty for the layout
# tool's own extraction), TILE_VIEWS and REPORT. The candidate leaves are the
# clock nets of the request synchronizer and core_ack. Every sink of each
# leaf is listed with the worst hold slack of its data inputs, so that the
# leaf that takes the new flops can be chosen, and the same sinks timed
# again after the change. One corner a session, as sign-off times it.

set corner $::env(CORNER)
source flow/top/settings.tcl
source flow/common/libraries.tcl

read_db $::env(START)
source $platform/setRC.tcl
set ::clock_tree_built 1
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
  source $hooks/extract.tcl
}
source $hooks/timer_options.tcl
read_sdc [expr {$::env(MODE) eq "func" ? $sdc_func : $sdc_shift}]

set block [ord::get_db_block]
set anchors {u_regs.u_req_sync.stage1$_DFF_P_ u_regs.u_req_sync.q$_DFF_P_ u_regs.core_ack$_DFFE_PP_}

# Candidate leaves
set leaves {}
foreach name $anchors {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "leaf_survey.tcl: no $name" }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {[lsearch -exact $leaves $leaf] < 0} { lappend leaves $leaf }
}

# Sinks of each leaf with their worst hold slack
set handle [open $::env(REPORT) w]
puts $handle "# corner $corner, mode $::env(MODE), parasitics [expr {$::env(SPEF) eq "" ? "of the layout tool" : $::env(SPEF)}]"
foreach leaf $leaves {
  set worst INF
  set sinks 0
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} continue
    set sink_worst INF
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && ($sink_worst eq "INF" || $slack < $sink_worst)} { set sink_worst $slack }
    }
    puts $handle [format "sink %-34s %-50s %10s" $leaf [$inst getName] \
      [expr {$sink_worst eq "INF" ? "INF" : [format %.1f $sink_worst]}]]
    if {$sink_worst ne "INF" && ($worst eq "INF" || $sink_worst < $worst)} { set worst $sink_worst }
    incr sinks
  }
  puts $handle [format "leaf %-34s %4d sinks, worst hold %s ps" $leaf $sinks \
    [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}]]
}
close $handle
