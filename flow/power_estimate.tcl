# -----------------------------------------------------------------------------
# power_estimate.tcl : workload power of a layout stage, estimated
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), DB (a stage database), ACTIVITY (the
# pin activity that a sign-off run took from the workload) and REPORT.
# Pins of cells that the stage added have no activity of their own and get
# the timer's propagated values, so the figures serve to compare layouts and
# not to sign off.

set corner TT
source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

read_db $::env(DB)
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# A routed stage is extracted, any other estimated from its placement.
if {[string match *final.odb $::env(DB)]} {
  set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
  source $hooks/extract.tcl
} else {
  estimate_parasitics -placement
}

# The activity file gives each pin its transitions per second and its duty.
# They are set here as transitions per period of core_clk.
set period_s [expr {$::env(CORE_PERIOD) * 1e-12}]
set activity [dict create]
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
}
close $handle

# A layout synthesized anew names its gates differently, so there only
# the registers and clock gates take the file's activity (ANNOTATE=registers)
# and the timer carries it through the logic.
set registers_only [expr {[info exists ::env(ANNOTATE)] && $::env(ANNOTATE) eq "registers"}]
set inserted {^(clkbuf|clkload|clk_trunk|load_slew|max_length|rebuffer|split|wire|input|output|hold|remap|spare_)}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[regexp $inserted $name]} {
    continue
  }
  if {$registers_only && ![string match {SDF*} [get_property [get_property $pin instance] ref_name]]
      && ![string match {ICG*} [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -activity [expr {$density * $period_s}] -duty $duty -clock core_clk
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -activity [expr {$density * $period_s}] -duty $duty -clock core_clk
  }
}
puts "power_estimate.tcl: $annotated pins annotated of [dict size $activity]"

report_power -digits 4 > $::env(REPORT)

# Each instance, for the class tables
if {[info exists ::env(INSTANCES)]} {
  report_power -instances [get_cells *] -digits 8 > $::env(INSTANCES)
}
