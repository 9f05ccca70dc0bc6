# Tile summary report

# Largest count of sinks that any adder flip-flop drives, with its name
proc adder_flop_fanout {} {
  set worst 0
  set worst_name none
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {^(lane|node)\.adder\.} $name]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > $worst} {
      set worst $sinks
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

# Write the tile's figures, one a line. With corners, slack is given for
# setup and hold at each of them, else for setup at the only corner.
proc write_tile_summary {file_name {corners {}}} {
  set block [ord::get_db_block]

  # Count cells, taps and the SLVT share; fill and decap cells are left out
  set cells 0
  set slvt 0
  set cell_area 0
  set tap_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    switch [$master getType] {
      CORE_WELLTAP {
        set tap_area [expr {$tap_area + $area}]
        continue
      }
      CORE_SPACER {
        continue
      }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }

  # Tabulate the tile's figures
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy]}]
  set summary [open $file_name w]
  puts $summary "cells $cells"
  puts $summary [format "cell_area_um2 %.1f" [expr {$cell_area / $units / $units}]]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
  puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  if {[llength $corners]} {
    foreach corner $corners {
      foreach {check side} {setup max hold min} {
        puts $summary [format "${check}_wns_ps_$corner %.1f" [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]]
        puts $summary [format "${check}_tns_ps_$corner %.1f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
      }
    }
  } else {
    puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  puts $summary "max_slew_violations [sta::max_slew_violation_count]"
  puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $summary "max_fanout_violations [sta::max_fanout_violation_count]"
  lassign [adder_flop_fanout] sinks flop
  puts $summary "adder_flop_fanout $sinks $flop"
  close $summary

  set summary [open $file_name]
  puts [read $summary]
  close $summary
}
