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

# Two buses bit by bit, a0 b0 a1 b1 and so on
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged $a $b
  }
  return $merged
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

# North edge: the lane beat, with the clock, reset and scan enable at its centre
set lane_data [port_bits $block lane_data]
set north [concat \
  [lrange $lane_data 0 31] \
  lane_valid lane_active lane_last clk rst_n scan_en \
  [lrange $lane_data 32 63]]
spread_pins $north M5 $core_left $core_right 0.012 0.048 north $tile_side

# South edge: node operands, then the node sum, then the lane sum
set south [concat \
  node_valid [port_bits $block node_flags] \
  [interleave [port_bits $block node_a] [port_bits $block node_b]] \
  node_sum_valid [port_bits $block node_sum_flags] [port_bits $block node_sum] \
  lane_sum_valid [port_bits $block lane_sum_flags] [port_bits $block lane_sum]]
spread_pins $south M5 $core_left $core_right 0.012 0.048 south $tile_side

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
