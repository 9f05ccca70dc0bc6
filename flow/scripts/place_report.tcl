# Placement report

source $::env(TILE_SCRIPTS)/stage_report.tcl
source $::env(TILE_SCRIPTS)/tile_picture.tcl
set block [ord::get_db_block]

# Connect the supply pins of the repair buffers
global_connect

# Count cells, taps and the SLVT share
set cells 0
set slvt 0
set cell_area 0
set tap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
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

# Tabulate the tile's figures
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy]}]
set summary [open $::env(REPORTS_DIR)/3_tile_summary.rpt w]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $units / $units}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "max_fanout_violations [sta::max_fanout_violation_count]"
close $summary
set summary [open $::env(REPORTS_DIR)/3_tile_summary.rpt]
puts [read $summary]
close $summary

# Worst path into each adder stage
report_adder_stages $::env(REPORTS_DIR)/3_stage_timing.rpt $::env(REPORTS_DIR)/3_stage_paths.rpt

# Boxes for the picture of the placed tile
write_picture_boxes $::env(REPORTS_DIR)/3_tile_picture.txt
