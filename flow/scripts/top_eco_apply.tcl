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

# A larger drive: the cell is placed again beside its place, as a new
# buffer is, and its nets are routed again
proc eco_size {name from to} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    lappend ::size_origins [list $name $from {*}[$inst getLocation] [$inst getOrient]]
  }
  eco_swap $name $from $to
  incr ::swapped -1
  $inst setPlacementStatus PLACED
  lappend ::buffers $name
  incr ::sized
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
set sized 0
set buffers {}
set size_origins {}

# A round of swaps alone changes no wire
set change_list $::env(OBJECTS_DIR)/[dict get $lists $round]
set list_file [open $change_list]
set buffered [regexp -line {^eco_((hold|slew)_buffer|size) } [read $list_file]]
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
puts "ECO: $swapped threshold-voltage swaps, $sized larger drives, [expr {[llength $buffers] - $sized}] buffers"
# Keep a site free on each side of a new buffer
set_placement_padding -instances [get_cells $buffers] -left 1 -right 1
set starts {}
foreach name $buffers {
  lappend starts [list $name {*}[[$block findInst $name] getLocation]]
}

# A larger drive that the legalizer could place only away from its place
# goes back to its own master, place and orientation, held firm, and the
# new cells are legalized again from where they were put, until every
# larger drive that stays lies within ECO_SIZE_MAX_MOVE of its place. The
# orientation matters: a cell moved an odd number of rows is flipped, and
# put back unflipped its supply pins lie on the other rail. In build rb3 the
# inverters between hop 15 and tile 15's node inputs, sized in the full
# strip under the tile, were moved 36 to 64 um, and round 2 read -162 ps of
# setup at SS there.
set max_move [expr {round($::env(ECO_SIZE_MAX_MOVE) * [$block getDbUnitsPerMicron])}]
set reverted {}
for {set pass 1} {1} {incr pass} {
  detailed_placement
  set undone {}
  foreach origin $size_origins {
    lassign $origin name from x y orient
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    lassign [$inst getLocation] new_x new_y
    set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$move <= $max_move} {
      continue
    }
    set to [[$inst getMaster] getName]
    set moved_orient [$inst getOrient]
    $inst swapMaster [[ord::get_db] findMaster $from]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend undone $inst
    puts [format "ECO size undone: %s %s back to %s, the legalizer moved it %.1f um, %s back to %s" $name $to $from \
      [expr {$move / double([$block getDbUnitsPerMicron])}] $moved_orient $orient]
  }
  if {![llength $undone]} {
    break
  }
  if {$pass >= 5} {
    error "ECO: larger drives still moved after $pass legalizations"
  }
  lappend reverted {*}$undone
  set_placement_padding -instances [get_cells [lmap inst $undone {$inst getName}]] -left 0 -right 0
  foreach start $starts {
    lassign $start name x y
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setLocation $x $y
    }
  }
}
lappend firm {*}$reverted
incr sized -[llength $reverted]
puts "ECO: [llength $reverted] larger drives undone, $sized kept"
foreach inst $firm {
  $inst setPlacementStatus PLACED
}

# Every cell lies on a row and is flipped as its row is, so that its supply
# pins lie on their rails
source $::env(TOP_SCRIPTS)/top_row_check.tcl
set misses [row_orientation_misses $block]
if {[llength $misses]} {
  puts [join [lrange $misses 0 19] "\n"]
  error "ECO: [llength $misses] cells off the rows or flipped against them"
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

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr ::touched
}

# Route afresh the nets of the cells beside each new buffer. A buffer that
# the legalizer puts beside a cell can cover the access point that the
# router chose for one of its pins; the router then stops (DRT-1231) on
# that pin, whose net was not touched, as on u_spine.hop[13].a[63]'s SE pin
# in the first ECO of build C2 (runs/top-fence-2.rst). Its net is routed
# again with new access points.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set beside {}
foreach name $buffers {
  set box [[$block findInst $name] getBBox]
  dict lappend beside [$box yMin] [list [expr {[$box xMin] - 2 * $site}] [expr {[$box xMax] + 2 * $site}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [lsearch -exact $buffers [$inst getName]] >= 0
      || ![dict exists $beside [$box yMin]]} {
    continue
  }
  set near 0
  foreach span [dict get $beside [$box yMin]] {
    lassign $span x1 x2
    if {[$box xMax] > $x1 && [$box xMin] < $x2} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      destroy_wire $net
    }
  }
}
puts "ECO: $neighbours cells beside the new buffers, their nets routed afresh"

# Route afresh the nets that ECO_REROUTE_NETS names
foreach name [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name to route afresh"
  }
  destroy_wire $net
}

# Route afresh the nets at the pins that ECO_REROUTE_PINS names, for a
# pin that the router finds without an access point in an untouched net
foreach pin_name [split [string trim [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : ""}]] " "] {
  if {$pin_name eq ""} {
    continue
  }
  set split_at [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] eq "NULL"} {
    error "ECO: no pin $pin_name to route afresh"
  }
  destroy_wire [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
  puts "ECO: the net at $pin_name routed afresh"
}

# Keep the router off a tile's edge where the last route left a spacing
# marker against it. Each such net is routed afresh, with a strip 0.1 um
# wide along the tile's edge blocked on the marker's layer for 1 um on
# either side of it. The strips are taken out again after the route.
set marker_reports {1 5_route_drc.rpt 2 5_5_eco_drc.rpt}
set marker_report $::env(REPORTS_DIR)/[dict get $marker_reports $round]
if {![file exists $marker_report]} {
  error "ECO: no router report $marker_report"
}
set units [$block getDbUnitsPerMicron]
set strips {}
set sources {}
foreach line [split [read [open $marker_report]] "\n"] {
  if {[regexp {srcs: (.*)$} $line -> sources]} {
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]} {
    continue
  }
  set tile NULL
  set nets {}
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^inst:(.*)$} $source -> name] && [$block findInst $name] ne "NULL" && [[[$block findInst $name] getMaster] isBlock]} {
      set tile [$block findInst $name]
    } elseif {[regexp {^net:(.*)$} $source -> name]} {
      lappend nets $name
    }
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$tile eq "NULL" || $layer eq "NULL"} {
    continue
  }
  set outline [$tile getBBox]
  set west [expr {[$outline xMin] / double($units)}]
  set east [expr {[$outline xMax] / double($units)}]
  if {abs($x2 - $west) < 0.01} {
    set strip [list [expr {$west - 0.1}] [expr {$y1 - 1.0}] $west [expr {$y2 + 1.0}]]
  } elseif {abs($x1 - $east) < 0.01} {
    set strip [list $east [expr {$y1 - 1.0}] [expr {$east + 0.1}] [expr {$y2 + 1.0}]]
  } else {
    continue
  }
  lassign $strip sx1 sy1 sx2 sy2
  lappend strips [odb::dbObstruction_create $block $layer [expr {round($sx1 * $units)}] [expr {round($sy1 * $units)}] \
    [expr {round($sx2 * $units)}] [expr {round($sy2 * $units)}]]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name of a router marker"
    }
    destroy_wire $net
  }
  puts "ECO: strip $strip on $layer_name beside [$tile getName], nets $nets routed afresh"
}
# Route every signal net afresh from its guide where ECO_ROUTE_ALL is 1.
# The incremental route of build C2 stopped twice with DRT-1231 on pins of
# untouched nets (u_spine.hop[13].a[63]'s SE pin in its 2nd iteration,
# u_sequencer.pending_entry[2].value[21]'s SI pin in its 14th), although
# pin access had found an access point for every pin; the clock nets keep
# their wires, so that the routed clock stays as the ECO timed it.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      destroy_wire $net
    }
  }
  puts "ECO: every signal net routed afresh from its guide"
}
puts "ECO: $touched nets to route"
global_route -end_incremental

set route_reports {1 5_5_eco_drc.rpt 2 5_7_eco_drc.rpt}
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/[dict get $route_reports $round] -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 -drc_report_iter_step 5 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/[dict get $outputs $round]
