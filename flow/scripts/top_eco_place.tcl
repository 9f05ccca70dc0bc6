# Positions of the ECO's buffers, shared by the session that chooses them
# (flow/scripts/top_eco.tcl) and the one that routes them
# (flow/scripts/top_eco_apply.tcl)
#
# A buffer goes where the pin that it serves lies. A pin on a tile's edge
# lies inside the tile's outline, so the buffer is set 1 um outside the
# nearest edge; the legalizer then takes it to the nearest free site.

# Offset outside a tile's edge, in um
set eco_edge_offset 1.0

# Position of a pin in um, outside its instance where that is a tile
proc eco_pin_location {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set outline [$inst getBBox]
  set west [expr {[$outline xMin] / double($dbu)}]
  set east [expr {[$outline xMax] / double($dbu)}]
  set south [expr {[$outline yMin] / double($dbu)}]
  set north [expr {[$outline yMax] / double($dbu)}]
  set distances [list [expr {$x - $west}] west [expr {$east - $x}] east \
    [expr {$y - $south}] south [expr {$north - $y}] north]
  set nearest [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  switch $nearest {
    west { set x [expr {$west - $::eco_edge_offset}] }
    east { set x [expr {$east + $::eco_edge_offset}] }
    south { set y [expr {$south - $::eco_edge_offset}] }
    north { set y [expr {$north + $::eco_edge_offset}] }
  }
  return [list $x $y]
}

# A buffer in front of one load pin, placed at the pin
proc eco_hold_buffer {pin_name master} {
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
    -location [eco_pin_location $pin_name] -buffer_name eco_hold]
  return [get_full_name $buffer]
}

# A buffer behind a driver pin that drives every load of its net. A tile's
# output is slow because the tile drives it weakly, so the buffer goes at
# the driver. A top cell's long net is slow because of its wire, so the
# buffer goes halfway to the farthest load and splits the wire in two.
proc eco_slew_buffer {pin_name master} {
  set driver [get_pins $pin_name]
  set net [get_nets -of_objects $driver]
  set location [eco_pin_location $pin_name]
  if {![[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
    lassign $location x y
    set farthest -1
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [eco_pin_location [get_full_name $load]] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set location [list [expr {($x + $load_x) / 2.0}] [expr {($y + $load_y) / 2.0}]]
      }
    }
  }
  set buffer [insert_buffer -buffer_cell $master -net $net -location $location -buffer_name eco_slew]
  return [get_full_name $buffer]
}
