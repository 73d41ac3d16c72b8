# -----------------------------------------------------------------------------
# scan_swap.tcl : swap plain flops for their scan twins
# -----------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavor, with SE on
# scan_en. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master -> drive flavor]} continue

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} { error "scan_swap.tcl: $master has no scan twin" }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan_swap.tcl: $left flops have no scan twin" }
puts "scan_swap.tcl: $swapped flops swapped"
