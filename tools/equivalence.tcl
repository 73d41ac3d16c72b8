# -----------------------------------------------------------------------------
# equivalence.tcl : prove a placed netlist equal to the RTL
# -----------------------------------------------------------------------------

# Words: design=JSON netlist=FILE ports=FILE stages=DIR out=DIR threads=N
#        budget=SECONDS [blackbox=MODULE macros=NAME,NAME stage_boxes=1
#        base_stages=DIR]

package require json

foreach word $argv {
  lassign [split $word =] key value
  set arg($key) $value
}
foreach key {design netlist ports stages out threads budget} {
  if {![info exists arg($key)]} { error "equivalence.tcl: $key= is missing" }
}

set root    [pwd]
set handle  [open $arg(design)]
set design  [json::json2dict [read $handle]]
close $handle
set top     [dict get $design top]
set files   [dict get $design files]
set clocks  [lmap clock [dict get $design clocks] { dict get $clock port }]

set handle  [open $arg(ports)]
set removed [split [string trim [read $handle]] \n]
close $handle

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]
  }
}

# SRAM views: the product's two, or those that the words name, as in
# synthesis
set macros {fakeram_256x128 fakeram7_256x32}
if {[info exists arg(macros)]} { set macros [split $arg(macros) ,] }
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}

# -----------------------------------------------------------------------------
# Working folder
# -----------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs that lie in its
# working folder, so it runs in the resolved folder with its inputs in in/.
file delete -force $arg(out)
file mkdir $arg(out)/in
set work [file normalize $arg(out)]
while {[file type $work] eq "link"} {
  set work [file normalize [file join [file dirname $work] [file readlink $work]]]
}

file copy $arg(netlist) $work/in/netlist.v
file copy $arg(stages) $work/in/stages

# A metal-only change keeps its base's structure, which the stages of its
# own synthesis do not show. base_stages= adds the base's stages as a second
# set of hints beside them.
set hints {'in/stages'}
if {[info exists arg(base_stages)]} {
  file copy $arg(base_stages) $work/in/stages_base
  lappend hints 'in/stages_base'
}

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

set command [list gatesyn ref --top $top -o $work/in/ref.v --findings $work/in/ref.findings]
foreach library $libraries { lappend command --lib $library }
foreach port $removed { lappend command --remove-port $port }
if {[info exists arg(blackbox)]} { lappend command --blackbox $arg(blackbox) }
exec {*}$command {*}$files > $work/ref.log 2>@1

# -----------------------------------------------------------------------------
# Stage ladder
# -----------------------------------------------------------------------------

# The stages of a top hold the black box only as instances, and eqcheck
# leaves out a ladder whose netlists lack a module. With stage_boxes=1 each
# copied stage takes the reference's box file, so that the ladder is read.
if {[info exists arg(stage_boxes)] && $arg(stage_boxes)} {
  set handle [open $work/in/ref.v.boxes]
  set boxes [read $handle]
  close $handle
  foreach stage [glob -nocomplain $work/in/stages/*.v $work/in/stages_base/*.v] {
    set handle [open $stage a]
    puts -nonewline $handle \n$boxes
    close $handle
  }
}

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# With several clocks the control rule is turned off, so glitches and
# crossings go unchecked here.
set handle [open [file join [file dirname [info script]] equivalence.yaml]]
set template [read $handle]
close $handle

set quoted_libraries [join [lmap library $libraries { string cat ' $library ' }] {, }]
set quoted_clocks    [join [lmap clock $clocks { string cat ' $clock ' }] {, }]
set control_rule     [expr {[llength $clocks] > 1 ? "off" : "on"}]

set job [string map [list \
  @TOP@          $top \
  @LIBERTY@      $quoted_libraries \
  @CLOCKS@       $quoted_clocks \
  @CONTROL_RULE@ $control_rule \
  @THREADS@      $arg(threads) \
  @BUDGET@       $arg(budget) \
  @HINTS@        [join $hints {, }]] $template]
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# Only exit 0 is a pass. An outer limit a minute past the job's own budget
# catches a run that stops answering.
cd $work
set limit [expr {$arg(budget) + 60}]
set status 0
if {[catch {exec timeout $limit eqcheck --config job.yaml > eqcheck.out 2>@1}]} {
  set status 5
  if {[lindex $::errorCode 0] eq "CHILDSTATUS"} { set status [lindex $::errorCode 2] }
}
cd $root

set handle [open $work/eqcheck.out]
set verdict [lsearch -inline -all [split [read $handle] \n] {*Verdict:*}]
close $handle
puts "equivalence: $top, exit $status"
foreach line $verdict { puts [regsub {^.*Verdict: } $line {}] }
exit $status
