# Abstract LEF with the reserved M6 bands free

foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the reserved M6 bands, which the tile and top flows keep as M6
# obstructions in the final database
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
  error "No reserved M6 band found in $::env(ABSTRACT_ODB)"
}
puts "Found [llength $bands] reserved M6 bands"

# Write the abstract with every used layer blocked over the whole outline
set bloated $::env(ABSTRACT_LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# Open the bands in the M6 blockage. The bloated abstract blocks all of M6,
# and the core's register-file buses must cross the block in the bands.
set free_rows {}
set low [$die yMin]
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend free_rows [list $low $band_low]
  }
  set low [expr {max($low, $band_high)}]
}
if {$low < [$die yMax]} {
  lappend free_rows [list $low [$die yMax]]
}
set m6_rects {}
foreach row $free_rows {
  lassign $row row_low row_high
  lappend m6_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [expr {double([$die xMin]) / $units}] [expr {double($row_low) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double($row_high) / $units}]]
}

# Replace the rectangles under LAYER M6 in the OBS section only
set input [open $bloated]
set lines [split [read $input] "\n"]
close $input
set output_lines {}
set in_obstructions 0
set in_m6 0
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set in_m6 0
  }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set in_m6 [expr {$layer eq "M6"}]
    lappend output_lines $line
    if {$in_m6} {
      lappend output_lines {*}$m6_rects
      incr replaced
    }
    continue
  }
  if {$in_m6 && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend output_lines $line
}
if {$replaced != 1} {
  error "Expected one M6 obstruction in $bloated, found $replaced"
}
set output [open $::env(ABSTRACT_LEF) w]
puts -nonewline $output [join $output_lines "\n"]
close $output
file delete $bloated

# Check that no M6 shape of the written abstract, obstruction or pin, enters a band
set input [open $::env(ABSTRACT_LEF)]
set lines [split [read $input] "\n"]
close $input
set section ""
set layer ""
set m6_count 0
set m6_pin_count 0
foreach line $lines {
  if {[regexp {^\s*(PIN\s+\S+|OBS)\s*$} $line -> section]} {
    set layer ""
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {$layer ne "M6" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    continue
  }
  if {$section eq "OBS"} {
    incr m6_count
  } else {
    incr m6_pin_count
  }
  foreach band $bands {
    lassign $band band_low band_high
    if {round($y1 * $units) < $band_high && round($y2 * $units) > $band_low} {
      error "M6 shape $x1 $y1 $x2 $y2 of $section enters the band from [expr {double($band_low) / $units}] um"
    }
  }
}
puts "Wrote $::env(ABSTRACT_LEF): M6 blocked in $m6_count rows, $m6_pin_count M6 pin shapes, free in [llength $bands] bands"
