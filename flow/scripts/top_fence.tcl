# Sequencer and result FIFO fences

# Two one-box exclusive regions, built after global placement: with regions
# in global placement the placer moved the rest of the top as well, and the
# lane_valid broadcast lost up to 234 ps (runs/top-fence-1.rst). A cell
# joins a fence by name, or when its outputs reach only that fence's
# registers and ports.
source $::env(TOP_SCRIPTS)/top_fence_procs.tcl
source $::env(TOP_PLAN)

# Leave the fences out at a utilization of 0
if {[info exists ::env(TOP_FENCE_UTILIZATION)] && $::env(TOP_FENCE_UTILIZATION) == 0} {
  puts "Fence: none"
  return
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fence_utilization $::env(TOP_FENCE_UTILIZATION)

# Reach of a cell's outputs: fifo, seq or free
proc fence_join {a b} {
  if {$a eq "free" || $b eq "free"} {
    return free
  }
  if {$a eq "seq" || $b eq "seq"} {
    return seq
  }
  return fifo
}

proc fence_name_reach {name} {
  if {[string match "u_sequencer.u_result_fifo.*" $name]} {
    return fifo
  }
  if {[string match "u_sequencer.*" $name]} {
    return seq
  }
  return free
}

array set ::fence_reach {}
proc fence_cell_reach {inst} {
  set name [$inst getName]
  if {[info exists ::fence_reach($name)]} {
    return $::fence_reach($name)
  }
  # Guard against a loop through unnamed cells
  set ::fence_reach($name) free
  set reach {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      set sink [expr {[string match "res_*" $port] ? "fifo" : ([string match "cmd_ready" $port] ? "seq" : "free")}]
      set reach [expr {$reach eq "" ? $sink : [fence_join $reach $sink]}]
    }
    foreach sink_term [$net getITerms] {
      if {$sink_term eq $iterm || ![$sink_term isInputSignal]} {
        continue
      }
      set sink_inst [$sink_term getInst]
      set sink_name [$sink_inst getName]
      if {[[$sink_inst getMaster] isBlock]} {
        set sink free
      } elseif {[string match "u_*" $sink_name]} {
        set sink [fence_name_reach $sink_name]
      } else {
        # Unnamed logic and the flow's buffers
        set sink [fence_cell_reach $sink_inst]
      }
      set reach [expr {$reach eq "" ? $sink : [fence_join $reach $sink]}]
      if {$reach eq "free"} {
        break
      }
    }
  }
  if {$reach eq ""} {
    set reach free
  }
  set ::fence_reach($name) $reach
  return $reach
}

set fence_members(seq) {}
set fence_members(fifo) {}
set fence_area(seq) 0
set fence_area(fifo) 0
set fence_named(seq) 0
set fence_named(fifo) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    # The sequencer's broadcast registers, fixed by the spine placement,
    # stay out
    continue
  }
  set name [$inst getName]
  if {[string match "u_*" $name]} {
    set reach [fence_name_reach $name]
    if {$reach ne "free"} {
      incr fence_named($reach)
    }
  } else {
    set reach [fence_cell_reach $inst]
  }
  if {$reach eq "free"} {
    continue
  }
  lappend fence_members($reach) $inst
  set fence_area($reach) [expr {$fence_area($reach) + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
foreach fence {seq fifo} {
  puts [format "Fence: %s has %d members (%d named), %.1f um2" $fence \
    [llength $fence_members($fence)] $fence_named($fence) $fence_area($fence)]
}

proc snap_down {value grid origin} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}
proc snap_up {value grid origin} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

# Free area of a box
proc free_area {box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set free [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set b [$inst getBBox]
    set ox [expr {min($x2, [$b xMax] / double($units)) - max($x1, [$b xMin] / double($units))}]
    set oy [expr {min($y2, [$b yMax] / double($units)) - max($y1, [$b yMin] / double($units))}]
    if {$ox > 0 && $oy > 0} {
      set free [expr {$free - $ox * $oy}]
    }
  }
  return $free
}

set row [lindex [$block getRows] 0]
set row_height [expr {[[$row getSite] getHeight] / double($units)}]
set site_width [expr {[[$row getSite] getWidth] / double($units)}]
lassign $top_core core_x1 core_y1 core_x2 core_y2
lassign $west_region west_x1 west_y1 west_x2 west_y2

# Corner height: two rows below column 0's hop registers
lassign [dict get $tile_origins u_tile_15] tile_x tile_y
set tile_x2 [expr {$tile_x + [[[$block findInst u_tile_15] getMaster] getWidth] / double($units)}]
set hop_low $tile_y
foreach inst [$block getInsts] {
  if {![string match "u_spine.*" [$inst getName]] || ![$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($units)}]
  set y [expr {$y / double($units)}]
  if {$x >= $west_x2 && $x < $tile_x2 && $y < $tile_y} {
    set hop_low [expr {min($hop_low, $y)}]
  }
}
set corner_top [expr {$hop_low - 2 * $row_height}]

# Sequencer fence up to the lowest AXI pin
set axi_low $core_y2
foreach bterm [$block getBTerms] {
  if {[string match "s_axi_*" [$bterm getName]]} {
    set axi_low [expr {min($axi_low, [[$bterm getBBox] yMin] / double($units))}]
  }
}
set seq_top [snap_down $axi_low $row_height $core_y1]
set seq_box [list $core_x1 $corner_top $west_x2 $seq_top]

# FIFO corner as long as its area needs
set corner_height [expr {$corner_top - $core_y1}]
set corner_right [snap_up [expr {$core_x1 + $fence_area(fifo) / $fence_utilization / $corner_height}] $site_width 0.0]
set fifo_box [list $core_x1 $core_y1 $corner_right $corner_top]
for {set step 0} {[free_area $fifo_box] * $fence_utilization < $fence_area(fifo) && $step < 100} {incr step} {
  set corner_right [expr {$corner_right + 10 * $site_width}]
  set fifo_box [list $core_x1 $core_y1 $corner_right $corner_top]
}
if {$corner_right > $tile_x2} {
  error "Fence: the FIFO's corner would reach past column 0 ($corner_right um)"
}

foreach fence {seq fifo} box [list $seq_box $fifo_box] {
  set free [free_area $box]
  puts [format "Fence: %s_fence %.3f %.3f %.3f %.3f, %.1f um2 free, members at %.1f%%" $fence {*}$box \
    $free [expr {100.0 * $fence_area($fence) / $free}]]
  set region [odb::dbRegion_create $block ${fence}_fence]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  set group [odb::dbGroup_create $region ${fence}_fence]
  foreach inst $fence_members($fence) {
    $group addInst $inst
  }
}

# Move members into their fences and other cells out, so that the scan
# chains, port buffers and legalizer see the final places
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fences [vru_fence_list]
set core [$block getCoreArea]
set moved_in 0
set moved_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  lassign [vru_fence_centre $inst] x y
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    foreach fence $fences {
      lassign $fence name fence_group fence_box
      if {$fence_group ne $group || [vru_fence_inside $fence_box $x $y]} {
        continue
      }
      lassign $fence_box x1 y1 x2 y2
      $inst setLocation [expr {min(max([$box xMin], $x1), $x2 - $width)}] [expr {min(max([$box yMin], $y1), $y2 - $height)}]
      incr moved_in
    }
    continue
  }
  set index [vru_fence_at $fences $x $y]
  if {$index < 0} {
    continue
  }
  lassign [lindex $fences $index 2] x1 y1 x2 y2
  set best {}
  foreach exit [list [list [expr {$x - $x1}] [expr {$x1 - $width}] [$box yMin]] \
      [list [expr {$x2 - $x}] $x2 [$box yMin]] \
      [list [expr {$y - $y1}] [$box xMin] [expr {$y1 - $height}]] \
      [list [expr {$y2 - $y}] [$box xMin] $y2]] {
    lassign $exit distance new_x new_y
    set centre_x [expr {$new_x + $width / 2}]
    set centre_y [expr {$new_y + $height / 2}]
    if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] || $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
      continue
    }
    if {[vru_fence_at $fences $centre_x $centre_y] >= 0 || [llength [vru_fence_tile_exit $tiles $centre_x $centre_y]]} {
      continue
    }
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best $exit
    }
  }
  if {[llength $best]} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved_out
  }
}
puts "Fence: moved $moved_in members into their fences and $moved_out other cells out of them"
