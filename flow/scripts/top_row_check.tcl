# Row orientation of the placed standard cells
#
# A cell of one row's height must be flipped as its row is (R0 or MY in an
# R0 row, MX or R180 in an MX row), or its supply pins lie on the other
# rail and the power grid does not reach it. Returns one line for each cell
# that is off the rows or flipped against its row.

proc row_orientation_misses {block} {
  set row_height 0
  set flips {}
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set flip [expr {[$row getOrient] in {MX R180}}]
    if {[dict exists $flips $y] && [dict get $flips $y] != $flip} {
      error "Row check: rows at y $y differ in orientation"
    }
    dict set flips $y $flip
    set row_height [[$row getSite] getHeight]
  }
  if {![dict size $flips]} {
    error "Row check: the block has no rows"
  }
  set misses {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getHeight] != $row_height
        || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    incr checked
    lassign [$inst getLocation] x y
    if {![dict exists $flips $y]} {
      lappend misses "[$inst getName] at ($x, $y) lies on no row"
    } elseif {[dict get $flips $y] != ([$inst getOrient] in {MX R180})} {
      lappend misses "[$inst getName] at ($x, $y) is [$inst getOrient] in a row of the other orientation"
    }
  }
  if {!$checked} {
    error "Row check: no placed cell of the rows' height"
  }
  puts "Row check: $checked cells, [llength $misses] off the rows or flipped against them"
  return $misses
}
