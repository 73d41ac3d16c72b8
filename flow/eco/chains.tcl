# -----------------------------------------------------------------------------
# chains.tcl : scan order of the released top
# -----------------------------------------------------------------------------

source flow/eco/settings.tcl
source flow/common/libraries.tcl
source flow/eco/scan.tcl

read_db $released_db
set block [ord::get_db_block]

# One line a flop: chain input, chain output, clock, position and name
set handle [open $eco_orders w]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out clock
  set order [chain_order $block $scan_in $scan_out]
  set position 0
  foreach inst $order {
    puts $handle [list $scan_in $scan_out $clock $position [$inst getName]]
    incr position
  }
  puts "chains.tcl: chain $scan_in holds [llength $order] flops of $clock"
}
close $handle

# -----------------------------------------------------------------------------
# Released cells
# -----------------------------------------------------------------------------

# Every cell but fill, with its master and place, so that later steps can tell
# released cells from new ones and see that none has moved
set handle [open $eco_cells w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  puts $handle [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle
