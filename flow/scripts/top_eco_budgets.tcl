# Tile budgets in the ECO (sourced by flow/scripts/top_eco.tcl)
#
# The tile budgets' check (checks/tile_budgets.py) compares, at each
# corner, a tile input's earliest arrival, and the earliest time at which
# a tile output may change, with the mean clock arrival at the tile's
# registers: its clock pin midway between early and late, plus the view's
# mean register latency. This session times the tiles through views that
# hold the same budgets, but counts the clock path common to launch and
# capture only once, which the check does not; so the check failed where
# the hold slack here was met (build closure-build-1: three pins at SS, by
# up to 6.8 ps). Here each tile pin is measured as the check measures it,
# and a pin under ECO_BUDGET_MARGIN gets hold buffers: an input in front of
# the tile's pin, an output in front of its load that asks it to hold
# longest, while that pin keeps ECO_BUDGET_SETUP_ROOM of setup slack.

# The earliest budgets of the tile's inputs and outputs, in the check's own
# reading of the tile's constraints: {direction {pattern ps ...}}
proc budget_table {} {
  set script {
import sys
sys.path.insert(0, sys.argv[1])
from tile_budgets import read_budgets
for direction, side, patterns, value in read_budgets(sys.argv[2]):
    if side == "min":
        print(direction, value, " ".join(patterns))
}
  set text [exec python3 -c $script $::env(PROJECT_DIR)/checks $::env(ECO_TILE_SDC)]
  set table {}
  foreach line [split [string trim $text] "\n"] {
    set direction [lindex $line 0]
    set value [lindex $line 1]
    foreach pattern [lrange $line 2 end] {
      dict lappend table $direction $pattern $value
    }
  }
  if {![dict exists $table input] || ![dict exists $table output]} {
    error "ECO: no earliest budget of the tile's inputs and outputs in $::env(ECO_TILE_SDC)"
  }
  return $table
}

# The budget of a tile port, the last that matches as in the check; brackets
# are literal bus brackets
proc port_budget {table direction port} {
  set found ""
  foreach {pattern value} [dict get $table $direction] {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      set found $value
    }
  }
  return $found
}

# The earliest arrival (arrival) or the latest hold requirement (required)
# of the data at a pin at one corner, over rise and fall, in ps
proc early_time {pin corner kind} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[string match "*(clock *" $tag] || ![regexp {^\S+ (\S+) } $tag -> path_corner] || $path_corner ne $corner} {
        continue
      }
      set value [expr {$kind eq "arrival" ? [$path arrival] : [$path required]}]
      if {abs($value) > 1e-6} {
        continue
      }
      set value [sta::time_sta_ui $value]
      if {$found eq ""} {
        set found $value
      } elseif {$kind eq "arrival"} {
        set found [expr {min($found, $value)}]
      } else {
        set found [expr {max($found, $value)}]
      }
    }
    $paths finish
  }
  return $found
}

# The margin of a tile pin against its earliest budget at one corner, in ps,
# as the check computes it; empty where no path is timed through the pin
proc budget_margin {pin direction budget corner mean} {
  if {$direction eq "input"} {
    set time [early_time $pin $corner arrival]
    return [expr {$time eq "" ? "" : $time - $mean - $budget}]
  }
  set time [early_time $pin $corner required]
  return [expr {$time eq "" ? "" : -$budget - ($time - $mean)}]
}

# The worst margin of a pin over the corners, with the corner. The paths
# at a pin are read as they stand, so the arrivals and required times are
# brought up to date first.
proc worst_budget_margin {pin direction budget means} {
  sta::worst_slack_cmd min
  set worst ""
  set where ""
  dict for {corner mean} $means {
    set margin [budget_margin $pin $direction $budget $corner $mean]
    if {$margin ne "" && ($worst eq "" || $margin < $worst)} {
      set worst $margin
      set where $corner
    }
  }
  return [list $worst $where]
}

# The load of an output's net that asks for the latest hold, at a corner
proc holding_load {pin corner} {
  set found ""
  set latest ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set time [early_time $load $corner required]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
      set found $load
    }
  }
  return $found
}

set budget_margin_target $::env(ECO_BUDGET_MARGIN)
set budget_room $::env(ECO_BUDGET_SETUP_ROOM)
set budget_table [budget_table]
set budget_buffers 0
set budget_pins 0
set budget_short {}
set tiles {}
foreach cell [get_cells -quiet u_tile_*] {
  lappend tiles [get_full_name $cell]
}
foreach tile [lsort -dictionary $tiles] {
  set means {}
  foreach corner $::env(CORNERS) {
    lassign [tile_registers $corner] count latency
    set clock [mid_arrival [get_pins $tile/clk] clk $corner]
    if {$clock eq ""} {
      error "ECO: $tile/clk has no clock arrival at corner $corner"
    }
    dict set means $corner [expr {$clock + $latency}]
  }
  foreach pin [get_pins $tile/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    if {$port in {clk VDD VSS} || [string match scan_* $port]} {
      continue
    }
    set direction [get_property $pin direction]
    set budget [port_budget $budget_table $direction $port]
    if {$budget eq ""} {
      error "ECO: $tile/$port has no earliest budget"
    }
    lassign [worst_budget_margin $pin $direction $budget $means] pin_margin corner
    if {$pin_margin eq "" || $pin_margin >= $budget_margin_target} {
      continue
    }
    incr budget_pins
    set chain 0
    while {$pin_margin < $budget_margin_target && $chain < $hold_chain} {
      if {$direction eq "input"} {
        set target [get_full_name $pin]
      } else {
        set load [holding_load $pin $corner]
        if {$load eq ""} {
          break
        }
        set target [get_full_name $load]
      }
      set setup [pin_slack [get_pins $target] max]
      if {$setup < $budget_room} {
        puts [format "ECO budget: %s/%s at %.1f ps (%s), %s has %.1f ps of setup slack, left" $tile $port $pin_margin $corner $target $setup]
        break
      }
      set buffer [eco_hold_buffer $target $hold_cell]
      lappend changes [list eco_hold_buffer $target $hold_cell]
      incr chain
      incr budget_buffers
      lassign [worst_budget_margin $pin $direction $budget $means] new_pin_margin corner
      puts [format "ECO budget buffer %d: %s before %s, %s/%s %.1f to %.1f ps" $budget_buffers $buffer $target $tile $port $pin_margin $new_pin_margin]
      set pin_margin $new_pin_margin
    }
    if {$pin_margin < $budget_margin_target} {
      lappend budget_short [format "%s/%s %.1f ps" $tile $port $pin_margin]
    }
  }
}
puts "ECO: $budget_pins tile pins under the budget margin of $budget_margin_target ps, $budget_buffers budget buffers"
foreach line $budget_short {
  puts "ECO budget: stays under the margin: $line"
}
