# Top placement report

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Count the top's own cells, taps apart, and the area that the tiles leave
set cells 0
set cell_area 0
set tap_area 0
set tile_area 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set tile_area [expr {$tile_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set free_area [expr {$core_area - $tile_area}]

# The sequencer's fence: its members inside and outside its boxes
source $::env(TOP_SCRIPTS)/top_fence_procs.tcl
lassign [vru_fence_count] fence_inside fence_outside fence_area

# Tabulate the top's figures
set summary [open $::env(REPORTS_DIR)/3_top_summary.rpt w]
foreach line [list \
  "fence_members_inside $fence_inside" \
  "fence_members_outside $fence_outside" \
  [format "fence_member_area_um2 %.1f" $fence_area] \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "core_area_um2 %.1f" $core_area] \
  [format "tile_area_um2 %.1f" $tile_area] \
  [format "utilization_outside_tiles_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $free_area}]] \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]] \
  [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  "max_slew_violations [sta::max_slew_violation_count]" \
  "max_capacitance_violations [sta::max_capacitance_violation_count]" \
  "max_fanout_violations [sta::max_fanout_violation_count]"] {
  puts $line
  puts $summary $line
}
close $summary

# Check that every supply shape, the tiles' pins included, reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
