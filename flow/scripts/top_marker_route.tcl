# Route afresh the nets that the last route left markers on
#
# The ECO's route stops after ECO_ROUTE_END_ITERATION iterations, and its
# second round swaps masters only and routes nothing. A marker that the
# route left names its nets in the route's report (5_5_eco_drc.rpt). Their
# wires are removed and the detailed router routes them again along their
# guides, every other net's wires kept; 5_route.odb is written again.
# MARKER_SHIFT_SITES = 0 leaves every cell in place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
if {![file readable $report]} {
  error "Marker route: no report of the ECO's route at $report"
}
set channel [open $report]
set text [read $channel]
close $channel

# Nets named in the markers' sources
set markers [regexp -all {violation type:} $text]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  if {$name ni $names} {
    lappend names $name
  }
}
puts "Marker route: $markers markers in $report, on [llength $names] nets"

# A marker between a net and a tile's edge comes from a cell whose pin
# stands beside that edge (runs/tile-budgets-2.rst): move such a cell of the
# net away from the tile by MARKER_SHIFT_SITES sites, then legalize
set units [$block getDbUnitsPerMicron]
set moved 0
foreach {match body} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
  if {![regexp {inst:(\S+)} $body -> tile_name] || ![regexp {net:(\S+)} $body -> net_name]} continue
  set tile [$block findInst $tile_name]
  set net [$block findNet $net_name]
  if {$tile eq "NULL" || $net eq "NULL" || ![[$tile getMaster] isBlock]} continue
  set box [$tile getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    set step [expr {$::env(MARKER_SHIFT_SITES) * [[[$inst getMaster] getSite] getWidth]}]
    if {abs([$cell xMax] - [$box xMin]) < $units && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - $step}] $y
    } elseif {abs([$cell xMin] - [$box xMax]) < $units && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
    } else {
      continue
    }
    $inst setPlacementStatus PLACED
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && [$other_net getName] ni $names} {
        lappend names [$other_net getName]
      }
    }
    incr moved
    puts "Marker route: moved [$inst getName] of $net_name away from $tile_name"
  }
}
if {$moved} {
  remove_fillers
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement
}

set touched 0
foreach name $names {
  # The report escapes the brackets of a bus bit as the database does
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Marker route: no net $name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    puts "Marker route: $name is a [$net getSigType] net, left alone"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
  puts "Marker route: routing $name afresh"
}

if {$touched} {
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_8_marker_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_marker.log \
    -verbose 1 -drc_report_iter_step 5 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
