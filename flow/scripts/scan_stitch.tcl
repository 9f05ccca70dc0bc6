# Scan chain stitching by location

set block [ord::get_db_block]

# Place the cells roughly first where the flow skipped this placement,
# which it does once every pin is fixed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(TILE_SCRIPTS)/scan_procs.tcl

# Scan flip-flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}

# Cut the flip-flops into one horizontal band a chain, south to north, and
# each band into an odd count of rows about ten cell rows high, so that the
# chain snakes from the west edge to the east edge
set row_height [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set total [llength $flops]
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set height [expr {[lindex $members end 2] - [lindex $members 0 2]}]
  set rows [expr {max(1, 2 * round(($height / double($row_height) - 1) / 2) + 1)}]

  set order {}
  set size [llength $members]
  for {set row 0} {$row < $rows} {incr row} {
    set slice [lsort -integer -index 1 [lrange $members [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]]
    if {$row % 2} {
      set slice [lreverse $slice]
    }
    lappend order {*}$slice
  }

  # Link scan_in, each QN to the next SI, and the last QN to scan_out
  set previous [scan_input_net $chain]
  set last {}
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
    if {[llength $last]} {
      set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }

  # Move scan_out to the chain, and remove the tie cell and buffer that
  # drove the RTL's constant onto it
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port connect $previous
  remove_constant_driver $tied
  puts "Scan chain $chain: [llength $order] flip-flops in $rows rows"
}
puts "Stitched $total scan flip-flops into $chain_count chains, [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]] um of links"
