# Tile clock alignment
#
# A tile's inputs come from the element port and hop registers beside its
# pins, and its sums go to hop registers that launch into other tiles. The
# tile's port budgets count from the mean clock arrival at its registers,
# so each of these groups must be clocked with the tiles. The tree builder
# balances the tile clock pins and the clock gates of the groups, but not
# the tile's insertion delay against a gate's own subtree: at the slow
# corner the tiles came 15.8 ps before the top's registers on average, and
# u_tile_7's element port registers 110 ps after it (runs/tile-budgets-2.rst).
#
# This stage brings every tile and every gated group on clk to the latest
# of them: the spine's groups for the tiles' sake, and the sequencer's and
# the result FIFO's, whose paths to and from the spine would otherwise
# need hold buffers by the thousand (4,750 hold misses after the tree with
# the spine's groups alone). A chain of buffers goes in front of each tile
# clock pin or clock gate that is early. Detailed routing moved the tiles 19 ps earlier
# against the hop registers than the placement estimate had them, so the
# tiles are aimed TILE_ALIGN_AIM ps later than the groups.
#
# Sourced in the clock tree stage after clock_tree_synthesis, before the
# free-running registers get their taps, with the slow corner's parasitics
# estimated from placement.

if {![llength [info procs mid_arrival]]} {
  source $::env(TOP_SCRIPTS)/top_clock_tree.tcl
}

namespace eval tile_align {
  variable master BUFx4_ASAP7_75t_L
  variable count 0

  # A pin by the database's name, whose brackets are escaped
  proc pin_object {name} {
    return [get_pins $name]
  }

  proc buffer_like {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
  }

  # Clock pins of the registers that a clock gate drives, through buffers
  proc gated_sinks {gate} {
    set sinks {}
    set nets {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer_like $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        }
      }
    }
    return $sinks
  }

  # Mean arrival of a group at the slow corner, midway between early and late
  proc arrival {pins offset} {
    # Bring the arrivals up to date
    sta::worst_slack_cmd max
    set values {}
    foreach pin $pins {
      set value [mid_arrival [pin_object $pin] clk slow]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      error "tile_align: no clock arrival at [lindex $pins 0]"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values] + $offset}]
  }

  # One more buffer in front of a clock pin, beside it
  proc delay_pin {pin} {
    variable master
    variable count
    set block [ord::get_db_block]
    lassign [split $pin /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set units [$block getDbUnitsPerMicron]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      # Just outside the tile edge nearest its clock pin
      lassign [$iterm getAvgXY] found x y
      set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      set x [expr {double($x) / $units}]
      set y [expr {double($y) / $units}]
      switch $edge {
        0 { set y [expr {double([$box yMin]) / $units - 1.0}] }
        1 { set y [expr {double([$box yMax]) / $units + 0.5}] }
        2 { set x [expr {double([$box xMin]) / $units - 1.0}] }
        3 { set x [expr {double([$box xMax]) / $units + 0.5}] }
      }
      set location [list $x $y]
    } else {
      set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
    }
    insert_buffer -buffer_cell $master -load_pins [pin_object $pin] -location $location \
      -buffer_name tile_align_$count -net_name tile_align_net_$count
    incr count
  }

  proc run {} {
    variable count
    set block [ord::get_db_block]
    set latency [tile_register_latency]
    set aim [expr {[info exists ::env(TILE_ALIGN_AIM)] ? $::env(TILE_ALIGN_AIM) : 0.0}]

    # Sinks to align: each tile's clock pin, counted with the tile's mean
    # register latency, and each clock gate on clk, counted by the registers
    # that it drives
    set items {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend items [list $name/clk [list $name/clk] $latency $aim]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [gated_sinks $inst]
        if {![llength $sinks]} {
          error "tile_align: clock gate $name drives no register"
        }
        # Gates on reg_clk follow clk's mean later (top_clock_balance.tcl)
        sta::worst_slack_cmd max
        if {[mid_arrival [pin_object [lindex $sinks 0]] clk slow] eq ""} {
          continue
        }
        lappend items [list $name/CLK $sinks 0.0 0.0]
      }
    }
    puts [format "Tile alignment: %d sinks, tile latency %.1f ps, tiles aimed %.1f ps later" [llength $items] $latency $aim]

    # Target: the latest sink, each with its aim taken off
    estimate_parasitics -placement
    set target -1e9
    foreach item $items {
      lassign $item pin sinks offset item_aim
      set target [expr {max($target, [arrival $sinks $offset] - $item_aim)}]
    }
    puts [format "Tile alignment: target %.1f ps at the slow corner" $target]

    # Add a buffer in front of every sink that is early by more than half a
    # stage, and measure again, until none is. A stage's delay is learned at
    # each sink: the first buffer at a tile's pin also takes the tile's pin
    # off the leaf net, and added about 35 ps where one at a clock gate
    # added about 18.
    set steps [dict create]
    set before [dict create]
    foreach item $items {
      set pin [lindex $item 0]
      dict set steps $pin [expr {[string match u_tile_* $pin] ? 35.0 : 18.0}]
    }
    for {set round 0} {$round < 12} {incr round} {
      set early {}
      foreach item $items {
        lassign $item pin sinks offset item_aim
        set now [arrival $sinks $offset]
        if {[dict exists $before $pin]} {
          dict set steps $pin [expr {max(5.0, $now - [dict get $before $pin])}]
          dict unset before $pin
        }
        set gap [expr {$target + $item_aim - $now}]
        if {$gap > [dict get $steps $pin] / 2} {
          lappend early $pin
          dict set before $pin $now
        }
      }
      if {![llength $early]} break
      foreach pin $early {
        delay_pin $pin
      }
      estimate_parasitics -placement
      puts [format "Tile alignment, round %d: %d sinks delayed" $round [llength $early]]
    }

    # Report each sink against its target
    set worst 0.0
    foreach item $items {
      lassign $item pin sinks offset item_aim
      set gap [expr {[arrival $sinks $offset] - $target - $item_aim}]
      set worst [expr {max($worst, abs($gap))}]
      puts [format "Tile alignment: %-40s %+7.1f ps" $pin $gap]
    }
    puts [format "Tile alignment: %d buffers, largest distance from the target %.1f ps" $count $worst]
  }
}

tile_align::run
