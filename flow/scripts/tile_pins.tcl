# Tile pin placement

source $::env(TILE_PLAN)
set block [ord::get_db_block]
lassign $tile_core core_left core_bottom core_right core_top

# Bits of a port bus, lowest index first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins evenly over a span of an edge, on the layer's tracks, each
# 0.24 um long from the edge inwards
proc spread_pins {names layer low high track_offset track_pitch edge side} {
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      north {
        set location [list $position [expr {$side - 0.120}]]
        set size {0.024 0.240}
      }
      south {
        set location [list $position 0.120]
        set size {0.024 0.240}
      }
      west {
        set location [list 0.120 $position]
        set size {0.240 0.024}
      }
      east {
        set location [list [expr {$side - 0.120}] $position]
        set size {0.240 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "Placed [llength $names] pins on the $edge edge, [format %.3f $step] um apart"
}

# Keep the middle of the north and south edges for pins that no top route
# crosses the tile to reach. The top drops the vias of an M9 supply pair
# onto the tile's M6 straps there, and they block M7, the only layer over
# the tile.
set centre [expr {$tile_side / 2}]
set gap_low [expr {$centre - 2.88}]
set gap_high [expr {$centre + 2.88}]

# North edge: the lane beat, with the clock, reset and scan enable at its
# centre, which the strip or the channel beside the edge reaches
set lane_data [port_bits $block lane_data]
spread_pins [lrange $lane_data 0 31] M5 $core_left $gap_low 0.012 0.048 north $tile_side
spread_pins {lane_valid lane_active lane_last clk rst_n scan_en} M5 $gap_low $gap_high 0.012 0.048 north $tile_side
spread_pins [lrange $lane_data 32 63] M5 $gap_high $core_right 0.012 0.048 north $tile_side

# South edge: the four buses bit by bit, with the valid and flag pins in
# the west half. Bit i of lane_sum, node_a, node_b and node_sum then stands
# at one place in every tile, so that a hop register lies under both its
# source and its tile pin, and the top's channel carries no sideways bus.
set south_bits {}
foreach lane_sum [port_bits $block lane_sum] node_a [port_bits $block node_a] \
  node_b [port_bits $block node_b] node_sum [port_bits $block node_sum] {
  lappend south_bits $lane_sum $node_a $node_b $node_sum
}
set south_west [concat \
  [lrange $south_bits 0 127] \
  node_valid [port_bits $block node_flags] \
  lane_sum_valid [port_bits $block lane_sum_flags] \
  node_sum_valid [port_bits $block node_sum_flags]]
spread_pins $south_west M5 $core_left $gap_low 0.012 0.048 south $tile_side
spread_pins [lrange $south_bits 128 end] M5 $gap_high $core_right 0.012 0.048 south $tile_side

# West and east edges: one scan chain in each quarter of the height, from
# scan_in on the west edge to scan_out on the east edge
spread_pins [port_bits $block scan_in] M4 $core_bottom $core_top 0.012 0.048 west $tile_side
spread_pins [port_bits $block scan_out] M4 $core_bottom $core_top 0.012 0.048 east $tile_side

# Check that every port has its place
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    error "Port [$bterm getName] has no place on the tile edge"
  }
}
