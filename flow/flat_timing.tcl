# -----------------------------------------------------------------------------
# flat_timing.tcl : timing of the whole hierarchy, flat
# -----------------------------------------------------------------------------

# Environment: CORNER (SS or FF), SOURCE (routed or placed), TOP_NETLIST,
# TILE_NETLIST, TOP_SPEF, TILE_SPEF, TOP_DB, TILE_DB and REPORT. MODE (func,
# the default, or shift) takes the top's constraints of that mode in the
# grade: TOP_FUNC_SDC or TOP_SHIFT_SDC (by default those of the 850 MHz
# product). Every miss is listed, and the script ends with an error if there
# is one.

set corner   $::env(CORNER)
set source   $::env(SOURCE)
set report   $::env(REPORT)
set failures {}

proc fail {text} { lappend ::failures $text }

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF TOP_DB TILE_DB} {
  if {![file readable $::env($name)]} { error "flat_timing.tcl: $name $::env($name) is missing" }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The netlists are linked from Liberty alone. With LEF read, the link
# flattens the tiles into one block, and read_spef -path no longer finds them.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}

# Module names of the levels: the product's, or a derivative's from the
# environment
set top_module  [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "mushroom_attn"}]
set tile_module [expr {[info exists ::env(TILE_MODULE)] ? $::env(TILE_MODULE) : "attn_tile"}]

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $top_module

set tiles [get_cells -quiet -filter "ref_name == $tile_module" *]
if {[llength $tiles] != 8} { error "flat_timing.tcl: [llength $tiles] tile instances linked, not 8" }
source $::env(FLOW_HOOKS)/timer_options.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# A driver without parasitics is a failure unless it is a tie cell or its
# net has no load, as at unused outputs of adders.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "flat_timing.tcl: the parasitic annotation report is unreadable"
}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { error "flat_timing.tcl: unannotated driver $name is not in the design" }
  if {[get_property $pin is_port] == 0 && [string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} { incr loads }
  }
  if {$loads} { incr bare; puts "flat_timing.tcl: no parasitics on the net of $name" }
}
if {$bare} { fail "$bare drivers with loads have no parasitics" }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The routed netlists carry the clock trees, so clocks are propagated. The
# placed ones have none, and their clocks stay ideal for the slacks.
set ::clock_tree_built [expr {$source eq "routed"}]
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode ni {func shift}} { error "flat_timing.tcl: MODE $mode is neither func nor shift" }
set sdc_variable TOP_[string toupper $mode]_SDC
if {[info exists ::env($sdc_variable)]} {
  read_sdc $::env($sdc_variable)
} else {
  read_sdc constraints/mushroom_attn.$mode.sdc
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns  [sta::total_negative_slack -min]
if {$setup_wns < 0} { fail [format "setup WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0}  { fail [format "hold WNS %.1f ps" $hold_wns] }

# Failing endpoints by path class: the hierarchy of the start and end
# registers, with bit indices and tile numbers folded, their count and the
# worst slack of the class
proc path_class {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  set parts [split $name /]
  set cell [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] /] : $name}]
  set scope [join [lrange [split $cell .] 0 end-1] .]
  if {$scope eq ""} { set scope [expr {[llength $parts] > 1 ? "(top)" : "(port)"}] }
  regsub -all {\[\d+\]} $scope {[*]} scope
  return $scope
}
set classes [dict create]
foreach {check side} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0001] {
    set key [list $check [path_class [get_property $path startpoint]] [path_class [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count worst
      dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set classes $key [list 1 $slack]
    }
  }
}

# -----------------------------------------------------------------------------
# Round trip
# -----------------------------------------------------------------------------

# Registers of each stage of the pipeline table, by their names in the RTL.
# A tile stage is looked for in every tile, a top stage in the top alone.
set stages {
  T0  tile {key_data key_valid key_first value_data}
  T1  tile {g_row[*].u_score.product g_row[*].u_score.product_shift u_qstore.active_set}
  T2  tile {g_row[*].u_score.aligned g_row[*].u_score.pair_sum}
  T3  tile {g_row[*].u_score.score}
  T4  top  {u_center.g_row[*].u_row.partial_captured u_gather.bias_word}
  T5  top  {u_center.g_row[*].u_row.score}
  T6  top  {u_center.g_row[*].u_row.maximum u_center.g_row[*].u_row.fraction
            u_center.g_row[*].u_row.down_shift u_center.g_row[*].u_row.rescale}
  T7  top  {u_center.g_row[*].u_row.base u_center.g_row[*].u_row.interpolation
            u_center.g_row[*].u_row.down_shift_t7 u_center.g_row[*].u_row.rescale_t7}
  T8  top  {u_center.g_row[*].u_row.probability u_center.g_row[*].u_row.rescale_t8}
  T9  top  {u_center.g_row[*].u_row.weight u_center.g_row[*].u_row.shift
            u_center.g_row[*].u_row.running_sum u_center.bc_copy}
  T10 top  {g_tile[*].u_repeat.weight_out g_tile[*].u_repeat.shift_out g_tile[*].u_repeat.copy_out}
  T11 tile {g_row[*].u_accum.weight g_row[*].u_accum.shift copy_captured}
}

# Register names carry their bit index and the mapped flop's suffix, as in
# key_data[3]$_DFF_P_.
proc stage_regexp {level names} {
  set alternatives {}
  foreach name $names {
    set escaped [regsub -all {[\[\].$]} $name {\\&}]
    lappend alternatives [string map [list {\[*\]} {\[\d+\]}] $escaped]
  }
  set prefix [expr {$level eq "tile" ? {g_tile\[\d\]\.u_tile/} : ""}]
  return "^${prefix}([join $alternatives |])(\\\[\\d+\\\])*(\\\$\[^/\]*)?/D\$"
}

set data_pins {}
foreach pin [all_registers -data_pins] {
  lappend data_pins [list [string map {\\ {}} [get_full_name $pin]] $pin]
}

# Wire delay of the paths in a path report: the largest sum over one path
# and its endpoint, the single hop with the most wire delay (delay, driver
# pin, driven net, sink pin) and the number of paths. A line that is not
# understood stops the script.
proc path_wires {text} {
  set route    0.0
  set route_to ""
  set hop      {0.0 "" "" ""}
  set paths    0
  set inside   0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {!$inside} {
      if {[regexp {^"endpoint": "(.*)",$} $line -> endpoint]} continue
      if {$line eq {"source_path": [}} {
        set inside 1
        set delay  0.0
        set last   {}
        continue
      }
      if {[regexp {^"slack": } $line]} {
        incr paths
        if {$delay > $route} { set route $delay; set route_to $endpoint }
      }
      continue
    }
    switch -regexp -matchvar match -- $line {
      {^\{$} { set point [dict create driver 0 pin "" net ""] }
      {^"pin": "(.*)",$} { dict set point pin [lindex $match 1] }
      {^"net": "(.*)",$} { dict set point net [lindex $match 1] }
      {^"arrival": ([-+0-9.e]+),?$} { dict set point arrival [expr {[lindex $match 1] * 1e12}] }
      {^"capacitance": } { dict set point driver 1 }
      {^"(instance|cell|verilog_src|slew)": } {}
      {^\},?$} {
        if {[llength $last] && [dict get $last driver] && ![dict get $point driver]} {
          set wire  [expr {[dict get $point arrival] - [dict get $last arrival]}]
          set delay [expr {$delay + $wire}]
          if {$wire > [lindex $hop 0]} {
            set hop [list $wire [dict get $last pin] [dict get $last net] [dict get $point pin]]
          }
        }
        set last $point
      }
      {^\],?$} { set inside 0 }
      default { error "flat_timing.tcl: path report line not understood: $line" }
    }
  }
  list $route $route_to $hop $paths
}

set rows {}
set hops [dict create]
foreach {stage level names} $stages {
  set pattern [stage_regexp $level $names]
  set pins {}
  set found_tiles [dict create]
  foreach entry $data_pins {
    lassign $entry name pin
    if {[regexp $pattern $name]} {
      lappend pins $pin
      if {[regexp {^g_tile\[(\d)\]} $name -> tile]} { dict set found_tiles $tile 1 }
    }
  }
  if {![llength $pins]} { fail "$stage: no register matches"; continue }
  if {$level eq "tile" && [dict size $found_tiles] != 8} {
    fail "$stage: registers found in [dict size $found_tiles] tiles, not 8"
  }

  # Registers loaded with a constant have no path and an infinite slack.
  set setup 1e30
  set hold  1e30
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < 1e20} { incr timed }
    set setup [expr {min($setup, $slack)}]
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
  }
  if {$setup > 1e20 || $hold > 1e20} { fail "$stage: unconstrained"; continue }
  if {$setup < 0} { fail [format "%s: setup slack %.1f ps" $stage $setup] }
  if {$hold < 0}  { fail [format "%s: hold slack %.1f ps" $stage $hold] }

  # A hop runs from a driver (the points that carry a load capacitance) to
  # the next pin, and its wire delay is the difference of their arrivals.
  # Every endpoint's worst setup path is taken from the report in JSON.
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -group_path_count [llength $pins] \
    -endpoint_path_count 1 -format json
  lassign [path_wires [sta::redirect_string_end]] route route_to hop paths
  if {$paths != $timed} { fail "$stage: $paths paths reported for $timed timed registers" }
  lappend rows [list $stage [llength $pins] $setup $hold $route $route_to]
  if {[lindex $hop 2] eq ""} { fail "$stage: no hop with a named net in the paths"; continue }
  dict set hops $stage $hop
}

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Measured from the clock pin to every flop and SRAM clock pin with the late
# derate, and the skew as the spread of those arrivals. Clock gates are not
# sinks. On the placed netlists this is the unbuffered clock net.
set max_insertion 595.0
set max_skew      100.0
set_propagated_clock [all_clocks]

set origin [get_property [get_ports core_clk] arrival_max_rise]
set earliest 1e30
set latest   -1e30
set sinks    0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_clock_gate]} continue
  set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
  if {$arrival > $latest}   { set latest $arrival;   set latest_pin   [get_full_name $pin] }
  incr sinks
}
if {!$sinks} { error "flat_timing.tcl: core_clk reaches no register" }
set skew [expr {$latest - $earliest}]
if {$latest > $max_insertion} { fail [format "insertion delay %.1f ps over %.0f" $latest $max_insertion] }
if {$skew > $max_skew}        { fail [format "skew %.1f ps over %.0f" $skew $max_skew] }

# -----------------------------------------------------------------------------
# Route lengths
# -----------------------------------------------------------------------------

# The layouts are read into the same session, which clears the timed design,
# so this comes after every timing query.
set tile_pattern {^(g_tile\[\d\]\.u_tile)/(.*)$}
set top_hops [dict create]
set lengths  [dict create]

# The end of a net whose pin has one of the given names, as the name and the
# pin's box
proc net_end {net names} {
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$name in $names} { return [list $name [$iterm getBBox]] }
  }
  foreach bterm [$net getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {$name in $names} { return [list $name [$bterm getBBox]] }
  }
  return {}
}

# Routed length of a net and the distance between its driver and sink, in
# um. A net shorter than that distance was measured between the wrong pins.
proc measure {stage block net_name driver_names sink_names prefix} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "$stage: net $net_name is not in the [$block getName] layout"; return }
  set driver [net_end $net $driver_names]
  set sink   [net_end $net $sink_names]
  if {![llength $driver] || ![llength $sink]} {
    fail "$stage: net $net_name of the [$block getName] layout does not join [join $driver_names " or "] to [join $sink_names " or "]"
    return
  }
  set dbu [$block getDefUnits]
  set from [lindex $driver 1]
  set to   [lindex $sink 1]
  set distance [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / double($dbu)}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$::source eq "routed"} { fail "$stage: net $net_name of the [$block getName] layout has no wires" }
    set length ""
  } else {
    set length [expr {[$wire getLength] / double($dbu)}]
    if {$length < $distance - 1.0} {
      fail [format "%s: net %s is %.1f um long, its pins %.1f um apart" $stage $net_name $length $distance]
    }
  }
  dict set ::lengths $stage [list $length $distance $prefix[lindex $driver 0] $prefix[lindex $sink 0]]
}

# Tile nets, and the tile pins that top nets end at. A pin inside a tile
# reaches the top through the ports on its tile net.
ord::clear
read_db $::env(TILE_DB)
set block [ord::get_db_block]
dict for {stage hop} $hops {
  lassign $hop delay driver net sink
  if {[regexp $tile_pattern $net -> tile local_net]} {
    set names {}
    foreach pin [list $driver $sink] {
      if {[regexp $tile_pattern $pin -> pin_tile local_pin] && $pin_tile eq $tile} { lappend names [list $local_pin] }
    }
    if {[llength $names] != 2} { fail "$stage: pins $driver and $sink are not both in $tile, the tile of net $net"; continue }
    measure $stage $block $local_net {*}$names $tile/
    continue
  }
  set ends {}
  foreach pin [list $driver $sink] {
    if {![regexp $tile_pattern $pin -> tile local_pin]} { lappend ends [list $pin]; continue }
    regexp {^(.*)/([^/]*)$} $local_pin -> inst_name term_name
    set inst  [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "$stage: pin $pin is not in the tile layout"
      set ends {}
      break
    }
    set ports {}
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend ports $tile/[string map {\\ {}} [$bterm getName]]
    }
    lappend ends $ports
  }
  if {[llength $ends] == 2} { dict set top_hops $stage [list $net {*}$ends] }
}

# Top nets
ord::clear
read_db $::env(TOP_DB)
set block [ord::get_db_block]
dict for {stage hop} $top_hops {
  measure $stage $block {*}$hop ""
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set handle [open $report w]
puts $handle [expr {$source eq "routed"
  ? "source      routed netlists with extracted parasitics, clocks propagated"
  : "source      placed netlists with parasitics estimated from placement, ideal clocks, no clock tree"}]
puts $handle "corner      $corner"
puts $handle "mode        $mode"
puts $handle [format "setup       WNS %8.1f ps  TNS %10.1f ps" $setup_wns $setup_tns]
puts $handle [format "hold        WNS %8.1f ps  TNS %10.1f ps" $hold_wns $hold_tns]
puts $handle [format "insertion   %8.1f ps at %s (limit %.0f)" $latest $latest_pin $max_insertion]
puts $handle [format "earliest    %8.1f ps at %s" $earliest $earliest_pin]
puts $handle [format "skew        %8.1f ps over %d sinks (limit %.0f)" $skew $sinks $max_skew]
if {[dict size $classes]} {
  puts $handle ""
  puts $handle [format "%-5s %9s %10s  %s" check endpoints worst_ps "class: start -> end"]
  set rows_by_slack {}
  dict for {key value} $classes { lappend rows_by_slack [concat $key $value] }
  foreach row [lsort -real -index 4 $rows_by_slack] {
    lassign $row check from to count worst
    puts $handle [format "%-5s %9d %10.1f  %s -> %s" $check $count $worst $from $to]
  }
}
puts $handle ""
puts $handle [format "%-5s %9s %10s %10s %12s  %s" stage registers setup_ps hold_ps path_wire_ps "path with the most wire delay ends at"]
foreach row $rows {
  lassign $row stage count setup hold route route_to
  puts $handle [format "%-5s %9d %10.1f %10.1f %12.1f  %s" $stage $count $setup $hold $route $route_to]
}
puts $handle ""
puts $handle [format "%-5s %7s %9s %11s  %-5s %-26s %s" stage wire_ps length_um distance_um level net "driver -> sink"]
dict for {stage hop} $hops {
  lassign $hop delay driver net sink
  if {![dict exists $lengths $stage]} {
    puts $handle [format "%-5s %7.1f %9s %11s  %-5s %-26s %s -> %s" $stage $delay - - - $net $driver $sink]
    continue
  }
  lassign [dict get $lengths $stage] length distance driver sink
  set level  [expr {[regexp $tile_pattern $net] ? "tile" : "top"}]
  set length [expr {$length eq "" ? "unrouted" : [format %.1f $length]}]
  puts $handle [format "%-5s %7.1f %9s %11.1f  %-5s %-26s %s -> %s" $stage $delay $length $distance $level $net $driver $sink]
}
if {$source ne "routed"} { puts $handle "The placed databases have no wires, so no route length is measured." }
puts $handle ""
foreach failure $failures { puts $handle "FAIL $failure" }
puts $handle "[llength $failures] failures"
close $handle
puts [exec cat $report]
if {[llength $failures]} { exit 1 }
