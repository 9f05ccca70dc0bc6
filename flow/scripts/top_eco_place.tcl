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

# Buffers behind a driver pin. A tile's output is slow because the tile
# drives it weakly, so one buffer goes at the driver and drives every load.
# A top cell's net is slow because of its wire: its loads are gathered into
# groups of at most ECO_SLEW_GROUP_SIZE loads, each within
# ECO_SLEW_GROUP_SPAN um of the farthest load not yet taken, and each group
# gets a buffer at its loads' median, except the first group that lies that
# close to the driver, which stays on it. A buffer at the driver then drives
# what is left of the net. In build B1 one buffer halfway to the farthest
# load put the read pointer's buffer 40 um from 36 of its 37 loads, and
# sign-off read 361 ps at them. Without a size limit, one buffer at the
# driver of a scan-enable net kept 73 loads and reached 336 ps (build rb).
proc eco_slew_buffer {pin_name master} {
  set driver [get_pins $pin_name]
  set net [get_nets -of_objects $driver]
  set location [eco_pin_location $pin_name]
  if {[[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} {
    set buffer [insert_buffer -buffer_cell $master -net $net -location $location -buffer_name eco_slew]
    return [list [get_full_name $buffer]]
  }
  lassign $location x y
  set span $::env(ECO_SLEW_GROUP_SPAN)
  set size $::env(ECO_SLEW_GROUP_SIZE)
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    lassign [eco_pin_location $name] load_x load_y
    lappend loads [list $name $load_x $load_y [expr {abs($load_x - $x) + abs($load_y - $y)}]]
  }
  set loads [lsort -real -decreasing -index 3 [lsort -index 0 $loads]]
  set buffers {}
  set kept 0
  while {[llength $loads]} {
    lassign [lindex $loads 0] seed seed_x seed_y
    set near {}
    set rest {}
    foreach load $loads {
      lassign $load name load_x load_y
      set distance [expr {abs($load_x - $seed_x) + abs($load_y - $seed_y)}]
      if {$distance <= $span} {
        lappend near [list {*}$load $distance]
      } else {
        lappend rest $load
      }
    }

    # Take the loads nearest the seed, and leave the others for later groups
    set near [lsort -real -increasing -index 4 $near]
    set group [lmap load [lrange $near 0 [expr {$size - 1}]] {lrange $load 0 3}]
    set loads [lsort -real -decreasing -index 3 \
      [concat $rest [lmap load [lrange $near $size end] {lrange $load 0 3}]]]
    set xs [lsort -real [lmap load $group {lindex $load 1}]]
    set ys [lsort -real [lmap load $group {lindex $load 2}]]
    set middle [expr {[llength $group] / 2}]
    set group_x [lindex $xs $middle]
    set group_y [lindex $ys $middle]
    if {!$kept && abs($group_x - $x) + abs($group_y - $y) <= $span} {
      set kept 1
      continue
    }
    set pins [get_pins [lmap load $group {lindex $load 0}]]
    set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [list $group_x $group_y] \
      -buffer_name eco_slew]
    lappend buffers [get_full_name $buffer]
  }
  # Drive the net from a buffer at the driver as well. A buffer at a far
  # group alone leaves the driver on the long wire: in build C2 the scalar
  # multiplexer's AO21x1 cells still reached 509 ps at such buffers.
  set buffer [insert_buffer -buffer_cell $master -net $net -location $location -buffer_name eco_slew]
  lappend buffers [get_full_name $buffer]
  return $buffers
}
