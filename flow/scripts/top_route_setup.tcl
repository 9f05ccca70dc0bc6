# Top global route settings

# Repair and hold buffers in the sequencer's fence stay in it
source $::env(TOP_SCRIPTS)/top_fence_procs.tcl

# Layer resistances of an experiment, where TOP_LAYER_RC names a file of them
if {[info exists ::env(TOP_LAYER_RC)] && $::env(TOP_LAYER_RC) ne ""} {
  source $::env(TOP_LAYER_RC)
}

# Derate the routing layers by 5% in place of the platform's 25%. The
# channels between the tile rows hold the spine registers beside the tile
# pins, and with the stock derating their wires spill over the tiles, where
# only M7 is free.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05

# Halve the capacity of the channel between the west region's rows and
# column 0's tiles. The sequencer's wires to the scalar hop registers run
# down it, and in build B1 the detailed router left three spacing markers
# against tile 15's edge there after every route (runs/tile-budgets-2.rst).
source $::env(TOP_PLAN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set west_edge [lindex $west_region 2]
set rows_end 0
foreach row [$block getRows] {
  set row_end [expr {[[$row getBBox] xMax] / double($units)}]
  if {$row_end <= $west_edge} {
    set rows_end [expr {max($rows_end, $row_end)}]
  }
}
set channel_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend channel_layers [$layer getName]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || abs([$box xMin] / double($units) - $west_edge) > 1e-3} {
    continue
  }
  set channel [list $rows_end [expr {[$box yMin] / double($units)}] \
    $west_edge [expr {[$box yMax] / double($units)}]]
  foreach layer $channel_layers {
    set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.5
  }
  puts "West channel beside [$inst getName]: $channel, capacity halved on $channel_layers"
}

# Take the clock tree's non-default rules off. With the fences, global
# route could not clear the overflow of the double-spaced clock nets in 30
# iterations and stopped with GRT-0183 (runs/top-fence-1.rst)
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Took the non-default rule off $ndr_nets nets"

# Let the legalizer move the spine registers from here on. Repair on the
# global route may size one up beyond the sites left free beside it, and a
# firm register then overlaps its neighbour (DPL-0033).
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released firm registers to the legalizer"
