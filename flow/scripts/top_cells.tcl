# Top cell count

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Count the top's own cells, leaving out the tile instances
set cells 0
set area 0
set flops 0
set gates 0
set slvt 0
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr tiles
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# Tabulate
file mkdir $::env(TOP_REPORTS)
set report [open $::env(TOP_REPORTS)/[file rootname [file tail $::env(TOP_ODB)]]_top_cells.rpt w]
foreach line [list \
  "tiles $tiles" \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $area] \
  "flip_flops $flops" \
  "clock_gates $gates" \
  [format "slvt_pct %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]] {
  puts $line
  puts $report $line
}
close $report
