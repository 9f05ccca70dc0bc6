# Fence procedures

# Cells that a stage makes after the fences exist join no group, and the
# legalizer would move those inside a fence tens of um away. Every stage
# that legalizes sources this file, which adopts them first.

set ::vru_fences {seq_fence fifo_fence}

# Fences as name, group and box
proc vru_fence_list {} {
  set block [ord::get_db_block]
  set fences {}
  foreach name $::vru_fences {
    set region [$block findRegion $name]
    set group [$block findGroup $name]
    if {$region eq "NULL" || $group eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $name $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $fences
}

proc vru_fence_inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

proc vru_fence_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of the fence that holds a point, or -1
proc vru_fence_at {fences x y} {
  set index 0
  foreach fence $fences {
    if {[vru_fence_inside [lindex $fence 2] $x $y]} {
      return $index
    }
    incr index
  }
  return -1
}

# Movable cells outside every group
proc vru_fence_free_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Whether a cell's nets reach only a group, candidates and sequencer ports
proc vru_fence_reaches_only {inst group candidate_set} {
  upvar 1 $candidate_set candidate
  set neighbours 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![regexp {^(res_|cmd_)} [$bterm getName]]} {
        return 0
      }
      incr neighbours
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[$other_inst getGroup] ne $group && ![info exists candidate($other_inst)]} {
        return 0
      }
      incr neighbours
    }
  }
  return [expr {$neighbours > 0}]
}

# Whether a cell connects to a member
proc vru_fence_touches {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# Point beyond the nearest edge of the tile under a cell
proc vru_fence_tile_exit {tiles x y} {
  foreach tile $tiles {
    lassign $tile x1 y1 x2 y2
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
      continue
    }
    set exits [list [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x $y2]]
    return [lrange [lindex [lsort -integer -index 0 $exits] 0] 1 2]
  }
  return {}
}

# Order instances by name
proc vru_fence_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Adopt new cells: those inside a fence, those that reach only its members
# (the largest such set), and those over a tile beside it that touch a
# member, as the resizer's buffers on the sequencer's nets do
proc vru_fence_adopt {} {
  set fences [vru_fence_list]
  if {![llength $fences]} {
    return 0
  }
  set added 0
  foreach inst [vru_fence_free_cells] {
    lassign [vru_fence_centre $inst] x y
    set index [vru_fence_at $fences $x $y]
    if {$index >= 0} {
      [lindex $fences $index 1] addInst $inst
      incr added
    }
  }
  foreach fence $fences {
    set group [lindex $fence 1]
    array unset candidate
    array set candidate {}
    foreach inst [vru_fence_free_cells] {
      set candidate($inst) 1
    }
    set dropped 1
    while {$dropped} {
      set dropped 0
      foreach inst [array names candidate] {
        if {![vru_fence_reaches_only $inst $group candidate]} {
          unset candidate($inst)
          set dropped 1
        }
      }
    }
    # Add them in the order of their names: the array's keys are object
    # handles, whose order follows memory addresses and changes from run to
    # run, and the legalizer's result follows the group's order
    foreach inst [lsort -command vru_fence_by_name [array names candidate]] {
      $group addInst $inst
      incr added
    }
  }
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [vru_fence_free_cells] {
    lassign [vru_fence_centre $inst] x y
    set exit [vru_fence_tile_exit $tiles $x $y]
    if {![llength $exit]} {
      continue
    }
    set index [vru_fence_at $fences {*}$exit]
    if {$index >= 0 && [vru_fence_touches $inst [lindex $fences $index 1]]} {
      [lindex $fences $index 1] addInst $inst
      incr added
    }
  }
  return $added
}

# Members inside and outside, and their area in um2
proc vru_fence_count {} {
  set inside 0
  set outside 0
  set area 0
  foreach fence [vru_fence_list] {
    lassign $fence name group box
    foreach inst [$group getInsts] {
      lassign [vru_fence_centre $inst] x y
      if {[vru_fence_inside $box $x $y]} {
        incr inside
      } else {
        incr outside
      }
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $inside $outside [expr {$area / double($units * $units)}]]
}

# Release firm cells that a resize made overlap a firm neighbour
proc vru_release_overlapping_firm {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set released 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] left_x1 left_x2 left
      lassign [lindex $cells $index] right_x1 right_x2 right
      if {$right_x1 < $left_x2} {
        foreach inst [list $left $right] {
          if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr released
          }
        }
      }
    }
  }
  return $released
}

# Adopt before every legalization, and let the legalizer move a cell
# around a fence: the default 27 um left a hold buffer of the clock tree
# stage without a site (DPL-0036)
if {[info commands ::vru_fence_detailed_placement] eq ""} {
  rename ::detailed_placement ::vru_fence_detailed_placement
  proc ::detailed_placement {args} {
    set added [vru_fence_adopt]
    if {$added > 0} {
      puts "Fence: $added new cells joined the fences' groups"
    }
    set released [vru_release_overlapping_firm]
    if {$released > 0} {
      puts "Fence: released $released firm cells that overlap a resized neighbour"
    }
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {110 60}
    }
    uplevel 1 [list ::vru_fence_detailed_placement {*}$args]
  }
}
