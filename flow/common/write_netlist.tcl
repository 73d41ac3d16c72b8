# -----------------------------------------------------------------------------
# write_netlist.tcl : placed netlist for the equivalence check
# -----------------------------------------------------------------------------

# Environment: LEVEL (tile or top), and STAGE for a database other than the
# placed one, of which only the copy without scan outputs is written.

source flow/$::env(LEVEL)/settings.tcl
source flow/common/libraries.tcl

set stage place
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Taps and fill have no function and no Liberty view, so they are dropped
# from the written netlist. The database itself is not written back.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}

if {$stage eq "place"} { write_verilog $build_dir/place.v }

# -----------------------------------------------------------------------------
# Copy without scan outputs
# -----------------------------------------------------------------------------

# The RTL ties off the scan outputs of the chains that the flow stitches. The
# reference can only lose whole ports, so the copy loses every bit of each bus
# that holds one of them, and the names go one a line beside it.
set removed {}
foreach chain $scan_chains {
  set bus [regsub {\[[0-9]+\]$} [lindex $chain 1] {}]
  if {$bus ni $removed} { lappend removed $bus }
}
foreach bterm [$block getBTerms] {
  set bus [regsub {\[[0-9]+\]$} [$bterm getName] {}]
  if {$bus in $removed} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $build_dir/${stage}_noscan.v

set handle [open $build_dir/${stage}_noscan.ports w]
puts $handle [join $removed \n]
close $handle
