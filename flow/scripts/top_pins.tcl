# Top pin placement

source $::env(TOP_PLAN)
set block [ord::get_db_block]

# Pin shapes: minimum width across the edge, 0.24 um into the die
set pin_sizes {
  M4 {0.240 0.024}
  M5 {0.024 0.240}
  M7 {0.032 0.240}
}

# Place every port where the plan puts it
set counts {}
foreach {name place} $pin_places {
  lassign $place layer x y edge
  if {[$block findBTerm $name] eq "NULL"} {
    error "The plan places $name, which the netlist does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
  dict incr counts $edge
}
dict for {edge count} $counts {
  puts "Placed $count pins on the $edge edge"
}

# Check that every port has its place
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    error "Port [$bterm getName] has no place on the die edge"
  }
}
