# Reserved M6 bands

source $::env(TILE_PLAN)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set units [$block getDbUnitsPerMicron]
set width [expr {round($tile_side * $units)}]

# Block M6 over each band from the west edge to the east edge
set bands {}
for {set index 0} {$index < $band_count} {incr index} {
  set low [expr {round(($index * $band_period + $band_bottom) * $units)}]
  set high [expr {min($low + round($band_height * $units), $width)}]
  odb::dbObstruction_create $block $m6 0 $low $width $high
  lappend bands [list $low $high]
}
puts "Blocked M6 in $band_count bands of $band_height um every $band_period um"

# Check that no supply strap lies in a band
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} {
        continue
      }
      foreach band $bands {
        lassign $band low high
        if {[$box yMin] < $high && [$box yMax] > $low} {
          error "M6 strap of [$net getName] at y [expr {[$box yMin] / double($units)}] um lies in a reserved band"
        }
      }
    }
  }
}
