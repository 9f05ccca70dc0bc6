# Register taps: the clock of the top's free-running registers
#
# The tree builder puts the top's registers that no clock gate drives (the
# next-beat registers, the sequencer's control, the spine's valid bits, the
# reset copies and the lockup latches, some 170 sinks) on one H-tree. Its
# buffers must stand in the channels and strips, so its leaves land far
# from their sinks: in the first pass a leaf in the middle channel at
# x = 200 um drove the next-beat registers in the die's north-west corner
# through a wire buffer, 120 ps late and at 313 ps of clock slew.
#
# This stage takes those sinks off that tree after it is built, and gives
# each small group of them a leaf buffer of its own beside them. The leaf
# hangs on the nearest leaf net of the tree that clocks the tiles and the
# clock gates, through a chain of buffers that brings the group to the
# mean arrival of the gated registers at the slow corner.
#
# Sourced in the clock tree stage, after clock_tree_synthesis, with the
# slow corner's parasitics estimated from placement.

namespace eval register_taps {
  variable units [[ord::get_db_block] getDbUnitsPerMicron]
  variable leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  variable big_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  variable stage_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  # A group's sinks lie within a square of this side, and at most so many
  variable cell_um 40.0
  variable group_size 16

  proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DLL)} [$master getName]]}]
  }
  proc is_buffer {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
  }
  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }
  proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Walk the buffer network from the clock port. Return the free-running
  # sinks, the buffers that lead to nothing else, and the nets that drive a
  # clock gate or a tile.
  proc survey {port} {
    set block [ord::get_db_block]
    set sinks {}
    set taps {}
    set buffers {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set feeds_other 0
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_sink $iterm]} {
          lappend sinks $iterm
        } elseif {[is_buffer $inst]} {
          # The tree builder's dummy loads have no output net
          lappend buffers $inst
          if {[output_of $inst] ne "NULL"} {
            lappend nets [output_of $inst]
          }
        } else {
          set feeds_other 1
        }
      }
      if {$feeds_other} {
        lappend taps $net
      }
    }
    # A buffer is free-running only when everything below it is
    set free {}
    foreach inst [lreverse $buffers] {
      set only 1
      set output [output_of $inst]
      foreach iterm [expr {$output eq "NULL" ? {} : [loads $output]}] {
        set below [$iterm getInst]
        if {[is_sink $iterm]} {
          continue
        } elseif {[is_buffer $below] && [dict exists $free [$below getName]]} {
          continue
        }
        set only 0
      }
      if {$only} {
        dict set free [$inst getName] $inst
      }
    }
    return [list $sinks [dict values $free] $taps]
  }

  # Group sinks by the square of the grid that holds them, and split a
  # square with too many into groups along x
  proc groups {sinks} {
    variable units
    variable cell_um
    variable group_size
    set side [expr {round($cell_um * $units)}]
    set cells {}
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      dict lappend cells "[expr {$x / $side}],[expr {$y / $side}]" [list $iterm $x]
    }
    set result {}
    foreach key [lsort [dict keys $cells]] {
      set members [lsort -integer -index 1 [dict get $cells $key]]
      set count [expr {([llength $members] + $group_size - 1) / $group_size}]
      for {set i 0} {$i < $count} {incr i} {
        set share [lrange $members [expr {$i * [llength $members] / $count}] [expr {($i + 1) * [llength $members] / $count - 1}]]
        lappend result [lmap entry $share {lindex $entry 0}]
      }
    }
    return $result
  }

  proc make_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
  }
  proc make_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Timing pins of the registers' clock pins, by instance name
  proc pin_map {} {
    variable pins
    array unset pins
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        set pins([[$iterm getInst] getName]) $pin
      }
    }
  }

  # Mean latency of a set of clock pins at the slow corner, in ps, midway
  # between early and late as the port budgets take it
  proc mean_latency {iterms} {
    variable pins
    # Bring the timing up to date, as the path iterators don't
    sta::worst_slack_cmd max
    set times {}
    foreach iterm $iterms {
      set vertex [lindex [$pins([[$iterm getInst] getName]) vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $found clk]} {
        continue
      }
      set corners [dict get $found clk]
      set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    if {![llength $times]} {
      error "register taps: no clock arrival at [llength $iterms] pins"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

proc build_register_taps {port} {
  namespace upvar register_taps leaf_master leaf_master big_leaf_master big_leaf_master \
    stage_master stage_master group_size group_size
  set block [ord::get_db_block]
  register_taps::pin_map
  lassign [register_taps::survey $port] sinks free taps
  puts "Register taps: [llength $sinks] free-running sinks, [llength $free] buffers that clock only them,\
    [llength $taps] nets that clock gates or tiles"

  # Gated registers: the target arrival
  set gated {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![register_taps::is_sink $clock] || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend gated $clock
  }
  set free_names [lmap iterm $sinks {[$iterm getInst] getName}]
  set gated [lmap iterm $gated {expr {[[$iterm getInst] getName] in $free_names ? [continue] : $iterm}}]

  # Take the sinks off the tree and remove the buffers that clocked only them
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $free {
    set output [register_taps::output_of $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  # Tap points: the loads of the nets that clock gates or tiles
  set points {}
  foreach net $taps {
    if {[catch {$net getName}]} {
      continue
    }
    foreach iterm [register_taps::loads $net] {
      lassign [register_taps::centre [$iterm getInst]] x y
      lappend points [list $net $x $y]
    }
  }

  # The lockup latches after each tile take the tile's own clock: a latch
  # holds the tile's last scan bit while the clock is low, and so must close
  # at the rising edge before that edge, delayed by the tile's tree, has
  # launched the next bit. On the mean arrival of the top's registers, some
  # 150 ps after the tile's clock pin, the global route's repair found 40 ps
  # hold misses at every latch.
  set registers {}
  set latch_groups [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set tile ""
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set data [[$inst findITerm D] getNet]
      foreach driver [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "vru_tile"} {
          set tile [$driver getInst]
        }
      }
    }
    if {$tile eq ""} {
      lappend registers $iterm
    } else {
      dict lappend latch_groups [$tile getName] $iterm
    }
  }

  # A leaf buffer beside each group, fed from the nearest tap point, or for
  # the latches from their tile's clock net
  set index 0
  set leaves {}
  set latch_leaves 0
  set groups [lmap group [register_taps::groups $registers] {list $group ""}]
  dict for {tile group} $latch_groups {
    lappend groups [list $group [[[$block findInst $tile] findITerm clk] getNet]]
  }
  foreach entry $groups {
    lassign $entry group best
    set xs [lmap iterm $group {lindex [register_taps::centre [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [register_taps::centre [$iterm getInst]] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$best eq ""} {
      set distance Inf
      foreach point $points {
        lassign $point net px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $net
        }
      }
      set balance 1
    } else {
      set balance 0
      incr latch_leaves
    }
    set leaf_net [register_taps::make_net register_leaf_$index]
    foreach iterm $group {
      $iterm connect $leaf_net
    }
    set input [register_taps::make_net register_tap_$index]
    set master [expr {[llength $group] > $group_size / 2 ? $big_leaf_master : $leaf_master}]
    set leaf [register_taps::make_buffer $master register_leaf_buffer_$index $x $y $input $leaf_net]
    # The chain of delay stages starts with none
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $best
    odb::dbNet_destroy $input
    if {$balance} {
      lappend leaves [list $index $leaf $group $best $x $y 0]
    }
    incr index
  }
  puts [format "Register taps: %d groups of at most %d registers, and %d groups of latches on their tiles' clocks" \
    [llength $leaves] $group_size $latch_leaves]

  # Bring each group to the gated registers' mean arrival with stages of
  # delay between its tap and its leaf
  estimate_parasitics -placement
  set target [register_taps::mean_latency $gated]
  # A stage's delay differs from group to group with the wire from the tap:
  # take 20 ps until a group has measured its own
  set steps [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    set updated {}
    # Measure every group before any chain changes: new nets have no
    # parasitics until the next estimate
    set latencies [lmap entry $leaves {register_taps::mean_latency [lindex $entry 2]}]
    foreach entry $leaves latency $latencies {
      lassign $entry index leaf group tap x y stages
      set per [expr {[dict exists $steps $index] ? [dict get $steps $index] : 20.0}]
      set wanted [expr {max(0, $stages + round(($target - $latency) / $per))}]
      if {$wanted != $stages} {
        # Rebuild the chain with the wanted number of stages
        for {set s 0} {$s < $stages} {incr s} {
          set old [$block findInst register_delay_${index}_$s]
          set net [register_taps::output_of $old]
          odb::dbInst_destroy $old
          odb::dbNet_destroy $net
        }
        [$leaf findITerm A] disconnect
        set previous $tap
        for {set s 0} {$s < $wanted} {incr s} {
          set net [register_taps::make_net register_delay_${index}_$s]
          register_taps::make_buffer $stage_master register_delay_${index}_$s $x $y $previous $net
          set previous $net
        }
        [$leaf findITerm A] connect $previous
        set changed 1
      }
      lappend updated [list $index $leaf $group $tap $x $y $wanted $latency $stages]
    }
    estimate_parasitics -placement
    set target [register_taps::mean_latency $gated]
    set leaves {}
    set spread {}
    foreach entry $updated {
      lassign $entry index leaf group tap x y stages before old_stages
      set after [register_taps::mean_latency $group]
      if {$stages != $old_stages} {
        dict set steps $index [expr {max(5.0, ($after - $before) / ($stages - $old_stages))}]
      }
      lappend leaves [list $index $leaf $group $tap $x $y $stages]
      lappend spread [expr {$after - $target}]
      if {[info exists ::env(REGISTER_TAPS_VERBOSE)]} {
        puts [format "  group %d: %d sinks at %.1f %.1f, tap %s, %d stages, %+.1f ps" $index [llength $group] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$tap getName] $stages [lindex $spread end]]
      }
    }
    puts [format "Register taps, round %d: target %.1f ps, groups from %+.1f to %+.1f ps" \
      $round $target [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
    if {!$changed} {
      break
    }
  }
  set total [tcl::mathop::+ {*}[lmap entry $leaves {lindex $entry 6}]]
  puts "Register taps: [llength $leaves] leaf buffers and $total delay stages"
}
