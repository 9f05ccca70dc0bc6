# Reserved band check

# Run this before the final report, which deletes the routing obstructions
# after it writes the final database
source $::env(TILE_PLAN)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Find the M6 obstructions that reserve the bands
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $bands] != $band_count} {
  error "Found [llength $bands] reserved M6 bands, expected $band_count"
}

# Collect the signal wires on M6 and the vias that land on it, each via
# taken at its whole outline
set shapes {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"M6" in $layers} {
        lappend shapes [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Add the supply straps on M6
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Stop on any shape that reaches into a band
set intrusions 0
foreach shape $shapes {
  lassign $shape name shape_left shape_bottom shape_right shape_top
  foreach band $bands {
    lassign $band left bottom right top
    if {$shape_left < $right && $shape_right > $left && $shape_bottom < $top && $shape_top > $bottom} {
      incr intrusions
      puts [format "Net %s lies in the reserved band at y %.3f um" $name [expr {$bottom / $units}]]
    }
  }
}
puts "Checked [llength $shapes] shapes on M6 against [llength $bands] reserved bands: $intrusions in a band"
if {$intrusions} {
  error "$intrusions wires lie in the reserved M6 bands"
}
