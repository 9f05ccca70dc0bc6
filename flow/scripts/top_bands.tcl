# Reserved M6 bands

source $::env(TOP_PLAN)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Block M6 over each band from the west edge to the east edge, over the tiles too
set band_boxes {}
foreach band $bands {
  lassign $band low high
  set low [expr {round($low * $units)}]
  set high [expr {round($high * $units)}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  lappend band_boxes [list $low $high]
}
puts "Blocked M6 in [llength $bands] bands every $band_period um, from [$die xMin] to [expr {[$die xMax] / double($units)}] um"

# Check that the bands left free inside every tile are the top's bands
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set origin_y [lindex [$inst getOrigin] 1]
  set rows {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m6} {
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set low [expr {$origin_y + [lindex $lower 1]}]
    set high [expr {$origin_y + [lindex $upper 0]}]
    if {$high > $low && [lsearch -exact $band_boxes [list $low $high]] < 0} {
      error "[$inst getName] leaves M6 free from [expr {$low / double($units)}] um, off the top's bands"
    }
    incr checked [expr {$high > $low}]
  }
}
puts "Checked $checked free M6 bands inside the tiles against the top's bands"

# Check that no supply strap lies in a band
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      foreach band $band_boxes {
        lassign $band low high
        if {[$box yMin] < $high && [$box yMax] > $low} {
          error "M6 strap of [$net getName] at y [expr {[$box yMin] / double($units)}] um lies in a reserved band"
        }
      }
    }
  }
}
