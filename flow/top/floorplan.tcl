# -----------------------------------------------------------------------------
# floorplan.tcl : top outline, tiles, band macros, pins and taps
# -----------------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/libraries.tcl

read_verilog $build_dir/synth.v
link_design $design
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Macros by master and by their RTL hierarchy name (the database keeps the
# escapes of the netlist, which are dropped before comparing)
proc macro {name} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name ? $inst : [continue]}
  }]
  if {[llength $found] != 1} { error "floorplan.tcl: $name names [llength $found] macros" }
  return [lindex $found 0]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set tile_master [[ord::get_db] findMaster $tile_design]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

set column_x [list $edge_margin]
foreach gap [list $side_channel $middle_channel $side_channel] {
  lappend column_x [snap_down [expr {[lindex $column_x end] + $tile_width + $gap}] $macro_step_x]
}
set die_width  [snap_up [expr {[lindex $column_x end] + $tile_width + $edge_margin}] $macro_step_x]
set die_height [snap_up [expr {2 * $edge_margin + 2 * $tile_height + $band_height}] $macro_step_y]

# A speed grade keeps the released die, read from the DIEAREA of the
# released layout (released_layout in its settings). Tiles, macros and pins
# are placed from it as in the release, and a die derived otherwise from the
# tile's view would have moved them, so that stops the floorplan.
if {$grade ne "" && ![info exists released_layout] && ![info exists new_outline]} {
  error "floorplan.tcl: grade $grade has no released outline to keep"
}
if {[info exists released_layout]} {
  set handle [open $released_layout]
  set text [read $handle 20000]
  close $handle
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] ||
      ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    error "floorplan.tcl: no DIEAREA in $released_layout"
  }
  set released_width  [expr {($x1 - $x0) / double($def_units)}]
  set released_height [expr {($y1 - $y0) / double($def_units)}]
  if {$x0 != 0 || $y0 != 0 || abs($released_width - $die_width) > 1e-6 || abs($released_height - $die_height) > 1e-6} {
    error [format "floorplan.tcl: released die %.3f x %.3f um from %s, the tile's view gives %.3f x %.3f um" \
      $released_width $released_height $released_layout $die_width $die_height]
  }
  set die_width  $released_width
  set die_height $released_height
  puts "floorplan.tcl: die of $released_layout"
}

puts [format "floorplan.tcl: tile %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $edge_margin \
                   [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

set band_bottom [expr {$edge_margin + $tile_height}]
set band_top    [expr {$band_bottom + $band_height}]
set row_y [dict create upper $band_top lower $edge_margin]

foreach {row orientation tiles} $tile_rows {
  foreach tile $tiles x $column_x {
    place [macro "g_tile\[$tile\].u_tile"] $x [dict get $row_y $row] $orientation
  }
}

# -----------------------------------------------------------------------------
# Band macros
# -----------------------------------------------------------------------------

set kv_master   [[ord::get_db] findMaster $kv_sram_master]
set kv_width    [um [$kv_master getWidth]]
set kv_height   [um [$kv_master getHeight]]
set small_height [um [[[ord::get_db] findMaster [lindex $small_sram_masters 0]] getHeight]]
set macro_y [snap [expr {$band_bottom + ($band_height - $kv_height) / 2}] $macro_step_y]

# K/V pairs: the first of each pair at the channel's west side, the second
# at its east side, and the next pair back to back with it
proc kv_group {group x} {
  global kv_width kv_channel macro_y macro_step_x
  foreach {first second} $group {
    place [macro [lindex $first 0]]  $x $macro_y [lindex $first 1]
    set x [snap [expr {$x + $kv_width + $kv_channel}] $macro_step_x]
    place [macro [lindex $second 0]] $x $macro_y [lindex $second 1]
    set x [snap [expr {$x + $kv_width}] $macro_step_x]
  }
  return $x
}

set west_start [snap [expr {$edge_margin + $port_logic_width}] $macro_step_x]
set west_end   [kv_group $kv_west $west_start]
set east_width [expr {4 * $kv_width + 2 * $kv_channel}]
set east_start [snap [expr {$die_width - $edge_margin - $macro_halo - $east_width}] $macro_step_x]
kv_group $kv_east $east_start

# Center: columns of small macros with the gaps of the settings between
# them (the center logic and the bias channels), centred between the K/V
# groups
if {![info exists center_gaps]} { set center_gaps [list $center_logic_width $center_channel 0] }
set column_widths [lmap column $center_columns {
  um [[[macro [lindex $column 1 0]] getMaster] getWidth]
}]
set center_width [expr [join [concat $column_widths $center_gaps] +]]
set room [expr {$east_start - $west_end}]
if {$center_width + 4 * $macro_halo > $room} {
  error "floorplan.tcl: the center needs $center_width um and has $room um"
}
set x [snap [expr {$west_end + ($room - $center_width) / 2}] $macro_step_x]
# A settings' center_offset stands the center's macros that far above the
# band's bottom edge instead of level with the K/V macros.
set center_y $macro_y
if {[info exists center_offset]} { set center_y [snap [expr {$band_bottom + $center_offset}] $macro_step_y] }
foreach column $center_columns gap $center_gaps width $column_widths {
  lassign $column orientation instances
  set y $center_y
  foreach pattern $instances {
    place [macro $pattern] $x $y $orientation
    # one row between stacked macros keeps the upper one's lowest M4 pin
    # clear of the lower one's edge
    set y [expr {$y + $small_height + $macro_step_y}]
  }
  set x [snap [expr {$x + $width + $gap}] $macro_step_x]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The load and output ports stand in the mouths of the middle channels.
set mouth_west [expr {[lindex $column_x 1] + $tile_width}]
set mouth_east [lindex $column_x 2]
foreach {edge ports} $pin_sides {
  if {$edge in {south north}} {
    set region [format "%s:%.3f-%.3f" [dict get {south bottom north top} $edge] $mouth_west $mouth_east]
  } else {
    set region [dict get {west left:* east right:*} $edge]
  }
  set_io_pin_constraint -pin_names [lmap port [get_ports $ports] { get_full_name $port }] -region $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# A speed grade takes every signal pin of the released layout, shape for
# shape, since the pin placer's choice follows the netlist and would move
# them.
if {[info exists released_layout]} {
  set handle [open $released_layout]
  set text [read $handle]
  close $handle
  # The first entry follows the PINS line, whose newline the match takes.
  if {![regexp {\nPINS (\d+) ;\n(.*?)\nEND PINS\n} $text -> declared pins_text]} {
    error "floorplan.tcl: no PINS in $released_layout"
  }
  set scale [expr {$dbu / double($def_units)}]
  set copied 0
  foreach {all name layer x0 y0 x1 y1 px py} [regexp -all -inline \
      {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
      "\n$pins_text"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan.tcl: released pin $name is not a port of the top" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round(($px + $x0) * $scale)}] [expr {round(($py + $y0) * $scale)}] \
      [expr {round(($px + $x1) * $scale)}] [expr {round(($py + $y1) * $scale)}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
  }
  if {$copied != $signal_ports} {
    error "floorplan.tcl: $copied pins read from $released_layout for $signal_ports signal ports"
  }
  puts "floorplan.tcl: $copied pins of $released_layout"
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# The constraints name registers, so they are read once the swap has made
# the scan flops.
read_sdc $sdc_func

# -----------------------------------------------------------------------------
# Register guides
# -----------------------------------------------------------------------------

# A guide holds the registers that its patterns name inside one box. The
# placer keeps every other cell out of the box, so a guide suits only a
# small group of registers whose logic lies elsewhere.
proc guide {name patterns x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set registers [get_cells $patterns]
  foreach cell $registers { $group addInst [$block findInst [get_full_name $cell]] }
  puts [format "floorplan.tcl: %d registers held in %s (%.1f %.1f %.1f %.1f)" \
    [llength $registers] $name $x0 $y0 $x1 $y1]
}

# Load and output port registers at the mouths of their channels
foreach {name edge patterns} $mouth_registers {
  set y0 [expr {$edge eq "south" ? $edge_margin : $die_height - $edge_margin - $mouth_depth}]
  guide $name $patterns [expr {$mouth_west + $macro_halo}] $y0 \
    [expr {$mouth_east - $macro_halo}] [expr {$y0 + $mouth_depth}]
}

# A grade may hold a port's logic at its mouth too (mouth_cones: a guide and
# its ports). Every gate in the port's fan-out whose loads all lie on
# registers of that guide, directly or through such gates, joins it, so that
# the wires between the port, its gates and the registers stay in the box.
proc register_master {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

proc held_gate {inst} {
  global held_gates guide_members
  set name [$inst getName]
  if {[dict exists $held_gates $name]} { return [dict get $held_gates $name] }
  dict set held_gates $name 0
  set result 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { set result 0; break }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {[dict exists $guide_members [$other getName]]} continue
      if {[register_master [$other getMaster]] || ![held_gate $other]} { set result 0; break }
    }
    if {!$result} break
  }
  dict set held_gates $name $result
  return $result
}

if {[info exists mouth_cones]} {
  foreach {name ports} $mouth_cones {
    set group [$block findGroup $name]
    if {$group eq "NULL"} { error "floorplan.tcl: no guide $name for the gates of $ports" }
    set guide_members [dict create]
    foreach inst [$group getInsts] { dict set guide_members [$inst getName] 1 }
    set held_gates [dict create]
    set seen [dict create]
    set nets {}
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "floorplan.tcl: no net on port $port" }
      lappend nets [$bterm getNet]
    }
    set joined 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]] || [register_master [$inst getMaster]]} continue
        dict set seen [$inst getName] 1
        if {[held_gate $inst]} { $group addInst $inst; incr joined }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
      }
    }
    puts "floorplan.tcl: $joined gates of the fan-out of $ports held in $name"
  }
}

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
