# Make the ECO's changes on the routed top and route only the nets that
# they touch
#
# flow/scripts/top_eco.tcl chooses the changes on extracted parasitics and
# writes them to objects/5_4_eco_changes.tcl. This session loads the routed
# database (detailed route and fill cells) untouched, since extraction
# drops the detailed router's patches from its copy:
# - the fill cells are removed, and every placed cell is held firm, so that
#   the legalizer moves only the new buffers;
# - the changes are made between the start and the end of an incremental
#   global route, which routes the nets whose pins changed;
# - the detailed wires of those nets are removed, since they run to the old
#   pin positions, and so are those of ECO_REROUTE_NETS;
# - the detailed router routes them, and keeps every other net's wires;
# - the fill cells go back in, and 5_route.odb is written for the final
#   stage.

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set inputs {1 5_3_fillcell.odb 2 5_5_eco.odb}
set lists {1 5_4_eco_changes.tcl 2 5_6_eco_changes.tcl}
set outputs {1 5_5_eco.odb 2 5_route.odb}
load_design [dict get $inputs $round] 5_route.sdc
source $::env(TOP_SCRIPTS)/top_eco_place.tcl

set block [ord::get_db_block]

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

# The buffers' procedures of top_eco_place.tcl, with each new buffer kept
rename eco_hold_buffer place_hold_buffer
rename eco_slew_buffer place_slew_buffer
proc eco_hold_buffer {pin_name master} {
  lappend ::buffers [place_hold_buffer $pin_name $master]
}
proc eco_slew_buffer {pin_name master} {
  lappend ::buffers {*}[place_slew_buffer $pin_name $master]
}

set swapped 0
set buffers {}

# A round of swaps alone changes no wire
set change_list $::env(OBJECTS_DIR)/[dict get $lists $round]
set list_file [open $change_list]
set buffered [regexp -line {^eco_(hold|slew)_buffer } [read $list_file]]
close $list_file
if {!$buffered} {
  source $change_list
  puts "ECO: $swapped threshold-voltage swaps"
  orfs_write_db $::env(RESULTS_DIR)/[dict get $outputs $round]
  exit
}

remove_fillers
source $::env(TOP_SCRIPTS)/top_route_setup.tcl
set firm {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
global_route -start_incremental
source $change_list
puts "ECO: $swapped threshold-voltage swaps, [llength $buffers] buffers"
# Keep a site free on each side of a new buffer
set_placement_padding -instances [get_cells $buffers] -left 1 -right 1
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus PLACED
}

# The detailed wires of the nets at the new buffers
set touched 0
foreach name $buffers {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
# Route afresh the nets that ECO_REROUTE_NETS names. The router stops
# (DRT-1231, a pin without an access point) when it rips up such a net's
# old wire beside a pin, although the pin has an access point in the
# database.
foreach name [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name to route afresh"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "ECO: $touched nets to route"
global_route -end_incremental

if {[llength $buffers]} {
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -verbose 1 -drc_report_iter_step 5 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/[dict get $outputs $round]
