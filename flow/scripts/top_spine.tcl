# Spine register placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Rows that a register may take beside its tile edge, and the cost of each
# row further out, in um of sideways distance
set spine_rows 10
set row_cost [expr {round(1.0 * $units)}]

# Sites left free after each register for the inverter on its output
set gap_sites 4

# Spine registers by name: element ports, beat control, hop registers and reset copies
set patterns {u_spine.* u_reset_pipe.*}

# Tile pins that an output drives, directly or through one inverter or buffer
proc driven_tile_pins {inst {depth 1}} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      if {[[$sink_inst getMaster] isBlock]} {
        lappend pins $sink
      } elseif {$depth > 0 && [regexp {^(INV|BUF)} [[$sink_inst getMaster] getName]]} {
        lappend pins {*}[driven_tile_pins $sink_inst [expr {$depth - 1}]]
      }
    }
  }
  return $pins
}

# Free spans of a row segment: the segment less its fixed cells
proc free_spans {segment occupied} {
  lassign $segment y low high
  set spans {}
  set start $low
  foreach interval [lsort -integer -index 0 $occupied] {
    lassign $interval left right
    if {$left > $start} {
      lappend spans [list $start [expr {min($left, $high)}]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Row segments, with the fixed cells that already stand in them
set segments {}
set segments_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box yMin] [$box xMin] [$box xMax]]
  dict set segments $key occupied {}
  dict set segments $key orient [$row getOrient]
  dict set segments $key site [[$row getSite] getWidth]
  dict lappend segments_at [$box yMin] $key
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $segments_at [$box yMin]]} {
    continue
  }
  foreach key [dict get $segments_at [$box yMin]] {
    lassign $key y low high
    if {[$box xMin] < $high && [$box xMax] > $low} {
      dict set segments $key occupied [linsert [dict get $segments $key occupied] end [list [$box xMin] [$box xMax]]]
    }
  }
}

# Find each spine register and the tile pin that it drives
set groups {}
set broadcast {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set pins [driven_tile_pins $inst]
  set tiles [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
  if {[llength $tiles] > 1} {
    lappend broadcast [list $inst $pins]
  }
  if {[llength $tiles] != 1} {
    continue
  }
  set pin [lindex $pins 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  set tile_box [[$pin getInst] getBBox]
  set edge [expr {$pin_y > ([$tile_box yMin] + [$tile_box yMax]) / 2 ? "north" : "south"}]
  dict lappend groups [list [lindex $tiles 0] $edge] [list $inst $pin_x]
}

# Rows beside a tile edge, nearest first
proc edge_rows {segments tile_box edge count row_height reach} {
  set rows {}
  dict for {key value} $segments {
    lassign $key y low high
    if {$high <= [$tile_box xMin] - $reach || $low >= [$tile_box xMax] + $reach} {
      continue
    }
    if {$edge eq "north" && $y >= [$tile_box yMax]} {
      lappend rows [list [expr {$y - [$tile_box yMax]}] $key]
    } elseif {$edge eq "south" && $y + $row_height <= [$tile_box yMin]} {
      lappend rows [list [expr {[$tile_box yMin] - $y - $row_height}] $key]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set distances [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  set nearest [lrange $distances 0 [expr {$count - 1}]]
  return [lmap row $rows {expr {[lindex $row 0] in $nearest ? $row : [continue]}}]
}

# Place each group's registers in order along the edge, each at the free
# site nearest to its pin, in the row nearest to the tile that serves
set placed 0
set worst 0
dict for {group members} $groups {
  lassign $group tile_name edge
  set tile_box [[$block findInst $tile_name] getBBox]
  set rows [edge_rows $segments $tile_box $edge $spine_rows $row_height [expr {10 * $units}]]
  set distances [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  foreach member [lsort -real -index 1 $members] {
    lassign $member inst pin_x
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign $row distance key
      set rank [lsearch $distances $distance]
      set site [dict get $segments $key site]
      lassign $key y low high
      foreach span [free_spans $key [dict get $segments $key occupied]] {
        lassign $span span_low span_high
        set x [expr {min(max($pin_x - $width / 2, $span_low), $span_high - $width - $gap_sites * $site)}]
        set x [expr {$low + int(ceil(double($x - $low) / $site)) * $site}]
        if {$x < $span_low || $x + $width + $gap_sites * $site > $span_high} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + $rank * $row_cost}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $key $x $y]
        }
      }
    }
    if {![llength $best]} {
      error "No free site for [$inst getName] beside $tile_name"
    }
    lassign $best cost key x y
    $inst setOrient [dict get $segments $key orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set interval [list $x [expr {$x + $width + $gap_sites * [dict get $segments $key site]}]]
    dict set segments $key occupied [linsert [dict get $segments $key occupied] end $interval]
    set worst [expr {max($worst, $cost)}]
    incr placed
  }
}
puts "Fixed $placed spine registers beside the tile pins that they drive, in [dict size $groups] groups"
puts [format "Largest sideways distance plus row cost %.2f um" [expr {double($worst) / $units}]]

# Put each register that drives several tiles at the free site nearest to
# the centre of its pins, so that its widest branch is as short as it can be
set targets {}
foreach entry $broadcast {
  lassign $entry inst pins
  set centre_x 0
  set centre_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr centre_x $x
    incr centre_y $y
  }
  lappend targets [list $inst [expr {$centre_x / [llength $pins]}] [expr {$centre_y / [llength $pins]}] \
    "drives [llength $pins] tile pins"]
}

# Put the registers that describe the next beat beside the elem_valid pin.
# Their inputs depend on elem_valid, which arrives late, and their outputs
# have a whole cycle to reach the element port registers across the die.
lassign [[$block findBTerm elem_valid] getFirstPinLocation] found valid_x valid_y
foreach inst [$block getInsts] {
  if {[string match u_sequencer.offer_* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend targets [list $inst $valid_x $valid_y "describes the next beat"]
  }
}

# Leave room after each for the largest scan flip-flop, since repair may
# size up a register that drives a long net
set target_gap_sites 8
foreach target $targets {
  lassign $target inst centre_x centre_y reason
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {key value} $segments {
    lassign $key y low high
    set site [dict get $value site]
    foreach span [free_spans $key [dict get $value occupied]] {
      lassign $span span_low span_high
      set x [expr {min(max($centre_x - $width / 2, $span_low), $span_high - $width - $target_gap_sites * $site)}]
      set x [expr {$low + int(ceil(double($x - $low) / $site)) * $site}]
      if {$x < $span_low || $x + $width + $target_gap_sites * $site > $span_high} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $key $x $y]
      }
    }
  }
  lassign $best cost key x y
  $inst setOrient [dict get $segments $key orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set interval [list $x [expr {$x + $width + $target_gap_sites * [dict get $segments $key site]}]]
  dict set segments $key occupied [linsert [dict get $segments $key occupied] end $interval]
  puts [format "Fixed %s, which %s, at %.2f %.2f um" [$inst getName] $reason \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
