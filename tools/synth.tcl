# -----------------------------------------------------------------------------
# synth.tcl : synthesis of one level at the slow corner
# -----------------------------------------------------------------------------

# Words: design=JSON sdc=FILE out=DIR threads=N [blackbox=MODULE boxlib=LIB]
#        [power_weight=W effort=LEVEL macros=NAME,NAME]

foreach word $argv {
  lassign [split $word =] key value
  set arg($key) $value
}
foreach key {design sdc out threads} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}

# -----------------------------------------------------------------------------
# Design list
# -----------------------------------------------------------------------------

# The design JSON holds objects, lists and strings. Its tokens are turned into
# a Tcl dict, which is enough for the keys top and files.
proc json_value {tokens at_name} {
  upvar $at_name at
  set token [lindex $tokens $at]
  incr at
  switch -- $token {
    "\{" {
      set result [dict create]
      while {[lindex $tokens $at] ne "\}"} {
        set key [json_value $tokens at]
        incr at
        dict set result $key [json_value $tokens at]
        if {[lindex $tokens $at] eq ","} { incr at }
      }
      incr at
      return $result
    }
    "\[" {
      set result {}
      while {[lindex $tokens $at] ne "\]"} {
        lappend result [json_value $tokens at]
        if {[lindex $tokens $at] eq ","} { incr at }
      }
      incr at
      return $result
    }
    default {
      if {[string index $token 0] eq "\""} {
        return [string map {\\/ / \\\\ \\ \\\" \"} [string range $token 1 end-1]]
      }
      return $token
    }
  }
}

set handle [open $arg(design)]
set text [read $handle]
close $handle
set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[{}\[\]:,]|[^\s{}\[\]:,"]+} $text]
set at 0
set design [json_value $tokens at]
set top    [dict get $design top]
set files  [dict get $design files]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT comes first: it sets the units and gives the flops and clock buffers.
# SLVT is there for the paths that need it. The RVT buffers serve only the
# constraints' port drivers and are barred below.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]

# SRAM views: the product's two, or those that the words name
set macro_libs {fakeram_256x128 fakeram7_256x32}
if {[info exists arg(macros)]} { set macro_libs [split $arg(macros) ,] }
foreach macro $macro_libs {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists arg(boxlib)]} {
  read_liberty $arg(boxlib)
}

read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# DFFHQx4 has no scan twin, so flops map to DFFHQN and the flow swaps them
# for SDFH. The small xp cells are barred as the kit's flow bars them, for pin
# access.
set_dont_use {
  *_ASAP7_75t_R
  DFFHQx4_*  DFFLQx4_*  DFFLQN*  DFFASRHQN*
  SDF*  DHL*  DLL*
  *x1p*_ASAP7*  *xp*_ASAP7*
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set_thread_count $arg(threads)

# Registers stay one to one with the RTL and store its polarity, so that the
# netlist can be proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists arg(blackbox)]} {
  read_rtl -top $top -blackbox $arg(blackbox) {*}$files
} else {
  read_rtl -top $top {*}$files
}

read_sdc -read_dir /opt/signoff $arg(sdc)

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

# A grade may weigh power against area (power_weight: 1% of power is worth
# that many % of area) and ask for more effort.
set synth_options {}
if {[info exists arg(power_weight)]} { lappend synth_options -power $arg(power_weight) }
if {[info exists arg(effort)]}       { lappend synth_options -effort $arg(effort) }

synthesize {*}$synth_options -stages $arg(out)/synth_stages

report_results                > $arg(out)/synth.rpt
report_estimate -path_count 4 > $arg(out)/synth_paths.rpt
report_cell_usage -flat       > $arg(out)/synth_cells.rpt
write_netlist $arg(out)/synth.v

# Cell count by threshold flavor
set counts [dict create L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set handle [open $arg(out)/synth_flavors.rpt w]
dict for {flavor count} $counts {
  puts $handle [format "%-6s %7d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $handle [format "%-6s %7d" total $total]
close $handle
