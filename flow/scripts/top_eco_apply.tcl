# Apply the ECO's threshold-voltage swaps to the routed top
#
# flow/scripts/top_eco.tcl chooses the swaps on extracted parasitics, and
# extraction drops the detailed router's patches from its copy of the
# database. This session loads the routed database untouched, swaps the
# listed masters and writes 5_route.odb for the final stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set swapped 0
proc eco_swap {name from to} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  set master [$inst getMaster]
  if {[$master getName] ne $from} {
    error "ECO: $name is [$master getName], not $from"
  }
  set other [[ord::get_db] findMaster $to]
  if {$other eq "NULL"} {
    error "ECO: no master $to"
  }
  $inst swapMaster $other
  incr ::swapped
}
source $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl
puts "ECO: applied $swapped threshold-voltage swaps"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
