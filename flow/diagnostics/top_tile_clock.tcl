# Prototype, not in the flow: the tiles' own clock tree of run T4 in
# runs/tile-clock-1.rst, with repeaters along its spans. It ran with the clock
# tree stage's hooks of commit 5bcf7e8 (flow/scripts/top_cts_wires.tcl calls
# tile_clock::detach, flow/scripts/top_cts_repair.tcl tile_clock::build and
# tile_clock::balance, flow/scripts/top_register_taps.tcl skips the tree), in
# place of that commit's flow/scripts/top_tile_clock.tcl.
#
# Tile clock tree
#
# The tree builder balanced the tiles' clock pins, which carry the tile's
# insertion delay, on one tree with the clock gates, and left the tiles
# 72 ps apart at the clock tree stage and 84 ps apart once routed: tiles 7
# and 15 early, 11 and 13 late (runs/clock-diagnosis-1.rst). The tiles'
# port budgets count from their registers' clock, so every boundary path
# of an early or late tile takes that offset.
#
# The tiles therefore get a tree of their own. Before the tree builder
# runs, their clock pins are moved to a net that no clock reaches, so that
# it builds the tree of the top's registers and clock gates alone. After
# it, tile_clock::build hangs the tiles on an H-tree whose branches are
# equal by construction: in each row of eight tiles the clock pins stand
# on one line at the column pitch, a root buffer at the row's centre
# drives two buffers at the centres of its halves, each of those two at
# the centres of its quarters, and each of those two tile pins. The two
# row roots hang symmetrically on one buffer in the column channel halfway
# between the rows. A chain of delay buffers between the clock tree's root
# and that buffer brings the tiles' mean register arrival to the mean of
# the top's registers at the slow corner.

namespace eval tile_clock {
  variable root_net_name tile_clock_root
  variable tree_master BUFx24_ASAP7_75t_L
  variable delay_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  # Distance of a row's buffers from the tile edge that holds the pins, in um
  variable edge_offset 1.8

  proc units {} {
    return [[ord::get_db_block] getDbUnitsPerMicron]
  }

  proc tiles {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
      }
    }
    if {![llength $found]} {
      error "tile clock: no tile instance"
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
  }

  # Before the tree builder: move the tiles' clock pins to a net without a
  # driver, which the tree builder does not trace
  proc detach {} {
    variable root_net_name
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $root_net_name]
    $net setSigType CLOCK
    foreach tile [tiles] {
      set iterm [$tile findITerm clk]
      $iterm disconnect
      $iterm connect $net
    }
    puts "Tile clock: moved [llength [tiles]] tile clock pins off the clock net before the tree is built"
  }

  proc make_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
  }

  # A buffer centred on x and with its bottom edge on the row nearest to y
  proc make_buffer {master_name name x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      set distance [expr {abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row]
      }
    }
    if {$best eq ""} {
      error "tile clock: no row under $name at [expr {$x / [units]}] um"
    }
    set row [lindex $best 1]
    set site [[$row getSite] getWidth]
    set left [expr {[[$row getBBox] xMin] + round(double($x - [$master getWidth] / 2 - [[$row getBBox] xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Binary tree over pins that stand on one line, sorted along it: a buffer
  # at the centre of the pins drives the trees of the two halves, and a
  # buffer of two pins drives the pins
  proc build_branch {pins y input prefix} {
    variable tree_master
    set xs [lmap pin $pins {lindex $pin 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set output [make_net ${prefix}_net]
    set buffers [list [make_buffer $tree_master ${prefix}_buffer $x $y $input $output]]
    if {[llength $pins] == 2} {
      foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $output
      }
      return $buffers
    }
    set half [expr {[llength $pins] / 2}]
    set index 0
    foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
      set part_xs [lmap pin $part {lindex $pin 1}]
      set part_x [expr {round(([tcl::mathfunc::min {*}$part_xs] + [tcl::mathfunc::max {*}$part_xs]) / 2.0)}]
      set input [span $output $x $part_x $y ${prefix}${index}_span]
      lappend buffers {*}[build_branch $part $y $input ${prefix}${index}]
      incr index
    }
    return $buffers
  }

  # Repeaters at most repeater_um apart from x0 to x1, so that the wire
  # between two buffers stays short and the span's delay lies in its cells
  variable repeater_um 35.0
  proc span {input x0 x1 y prefix} {
    variable repeater_um
    variable tree_master
    set count [expr {int(ceil(abs($x1 - $x0) / ($repeater_um * [units]))) - 1}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
      set x [expr {round($x0 + ($x1 - $x0) * $i / double($count + 1))}]
      set output [make_net ${prefix}_${i}_net]
      make_buffer $tree_master ${prefix}_$i $x $y $net $output
      set net $output
    }
    return $net
  }

  # Mean register arrival of the tiles, clock pin plus the view's mean
  # register latency, and the spread of the tiles, at the slow corner
  proc tile_arrivals {} {
    set latency [tile_register_latency]
    sta::worst_slack_cmd max
    set values {}
    foreach tile [tiles] {
      lappend values [expr {[mid_arrival [get_pins [$tile getName]/clk] clk slow] + $latency}]
    }
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # After the tree builder: the H-tree from the root of the top's tree
  proc build {} {
    variable root_net_name
    variable tree_master
    variable edge_offset
    set block [ord::get_db_block]
    set units [units]

    # Tile clock pins by row, each row on one line
    set rows [dict create]
    foreach tile [tiles] {
      set iterm [$tile findITerm clk]
      lassign [$iterm getAvgXY] found x y
      set box [$tile getBBox]
      set edge [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] : [$box yMin]}]
      set side [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
      dict lappend rows $edge [list $iterm $x $side]
    }
    set root_net [$block findNet $root_net_name]
    if {$root_net eq "NULL"} {
      error "tile clock: the tiles' clock pins were not detached before the tree was built"
    }

    # The clock tree's root buffer, at the end of the port's single-load
    # buffers: the tiles' tree starts at its input
    set trunk [[$block findBTerm clk] getNet]
    while {1} {
      set loads [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
      }
      set next ""
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getNet]
        }
      }
      set trunk_loads [lmap iterm [$next getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $trunk_loads] != 1} {
        break
      }
      set trunk $next
    }
    set tap_inst [[lindex [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    puts "Tile clock: the tiles' tree starts on [$trunk getName], at the input of [$tap_inst getName]"

    # One branch for each row, at edge_offset from the edge beyond the pins
    set row_roots {}
    set row_ys {}
    set row_xs {}
    set buffers {}
    set index 0
    foreach edge [lsort -integer [dict keys $rows]] {
      set pins [lsort -integer -index 1 [dict get $rows $edge]]
      set count [llength $pins]
      if {$count & ($count - 1)} {
        error "tile clock: a row of $count tiles is not a power of two"
      }
      set side [lindex $pins 0 2]
      set y [expr {$edge + $side * round($edge_offset * $units)}]
      set input [make_net tile_clock_row${index}_in]
      lappend buffers {*}[build_branch $pins $y $input tile_clock_row${index}_]
      lappend row_roots $input
      lappend row_ys $y
      lappend row_xs {*}[lmap pin $pins {lindex $pin 1}]
      incr index
    }

    # The rows' common buffer in the column channel halfway between them
    set x [expr {round(([tcl::mathfunc::min {*}$row_xs] + [tcl::mathfunc::max {*}$row_xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$row_ys] + [tcl::mathfunc::max {*}$row_ys]) / 2.0)}]
    set common [make_net tile_clock_common]
    lappend buffers [make_buffer $tree_master tile_clock_common_buffer $x $y $root_net $common]
    foreach input $row_roots {
      foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $common
      }
      odb::dbNet_destroy $input
    }
    puts "Tile clock: [llength $buffers] buffers in [dict size $rows] rows"

    # Delay chains from the tap: one before the tiles' tree, which needs a
    # stage to drive it, and one before the top's tree, empty at first
    variable trunk_net $trunk
    variable register_load [lindex [lmap iterm [$trunk getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set centre [list [expr {([[$tap_inst getBBox] xMin] + [[$tap_inst getBBox] xMax]) / 2}] [[$tap_inst getBBox] yMin]]
    variable chains [dict create tiles [dict create prefix tile_clock_delay position $centre insts {}] \
      registers [dict create prefix clock_root_delay position $centre insts {}]]
    set_chain tiles [list $tree_master]
    set_chain registers {}
    balance
  }

  # Rebuild a chain from the trunk net with the given masters, first to
  # last: the tiles' chain ends on the tiles' root net, the registers' chain
  # on the load that the top's tree hung on the trunk
  proc set_chain {which masters} {
    variable chains
    variable trunk_net
    variable register_load
    variable root_net_name
    set block [ord::get_db_block]
    set root_net [$block findNet $root_net_name]
    if {$which eq "tiles" && ![llength $masters]} {
      error "tile clock: the tiles' tree needs a stage to drive it"
    }
    set prefix [dict get $chains $which prefix]
    foreach inst [dict get $chains $which insts] {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$output ne "" && $output ne $root_net && $output ne [$register_load getNet]} {
        odb::dbNet_destroy $output
      }
    }
    if {$which eq "registers"} {
      set end [$register_load getNet]
      $register_load disconnect
      if {$end ne $trunk_net && [llength [$end getITerms]] == 0} {
        odb::dbNet_destroy $end
      }
    }
    lassign [dict get $chains $which position] x y
    set insts {}
    set previous $trunk_net
    set stage 0
    foreach master $masters {
      if {$which eq "tiles" && $stage == [llength $masters] - 1} {
        set output $root_net
      } else {
        set output [make_net ${prefix}_net_$stage]
      }
      lappend insts [make_buffer $master ${prefix}_$stage $x $y $previous $output]
      set previous $output
      incr stage
    }
    if {$which eq "registers"} {
      $register_load connect $previous
    }
    dict set chains $which insts $insts
  }

  proc masters_of {which} {
    variable chains
    return [lmap inst [dict get $chains $which insts] {[$inst getMaster] getName}]
  }

  # Tiles' mean less the top registers' mean, on wires estimated from
  # placement or from the global route
  proc offset {{estimate placement}} {
    estimate_parasitics -$estimate
    lassign [tile_arrivals] mean low high
    return [expr {$mean - [mean_clock_arrival clk slow]}]
  }

  # Whole stages on one chain until the offset changes sign, taking stages
  # off the other chain first, then the size of the last stage changed that
  # comes nearest to no offset, on placement estimates
  proc balance {{measure {offset placement}}} {
    variable tree_master
    variable delay_masters
    set offset [{*}$measure]
    lassign [tile_arrivals] mean low high
    puts [format "Tile clock: tiles %+.1f ps from the top registers' mean (%.1f to %.1f), chains %d and %d" \
      $offset $low $high [llength [masters_of tiles]] [llength [masters_of registers]]]
    set changed tiles
    for {set step 0} {$step < 12 && abs($offset) > 3.0} {incr step} {
      set sign [expr {$offset < 0 ? -1 : 1}]
      if {$sign < 0} {
        # Tiles early: shorten the registers' chain, or lengthen the tiles'
        set changed [expr {[llength [masters_of registers]] ? "registers" : "tiles"}]
        set grow [expr {$changed eq "tiles"}]
      } else {
        set changed [expr {[llength [masters_of tiles]] > 1 ? "tiles" : "registers"}]
        set grow [expr {$changed eq "registers"}]
      }
      set masters [masters_of $changed]
      set masters [expr {$grow ? [linsert $masters end $tree_master] : [lrange $masters 0 end-1]}]
      set_chain $changed $masters
      set previous $offset
      set offset [{*}$measure]
      puts [format "Tile clock: %s chain of %d stages, offset %+.1f ps" $changed [llength $masters] $offset]
      if {$offset * $sign <= 0} {
        break
      }
    }
    # Size the last stage of the chain changed last, then that of the other
    # chain, each to the size that comes nearest to no offset
    set other [expr {$changed eq "tiles" ? "registers" : "tiles"}]
    foreach which [list $changed $other] {
      set masters [masters_of $which]
      if {![llength $masters]} {
        continue
      }
      set best [list [{*}$measure] [lindex $masters end]]
      foreach master $delay_masters {
        set_chain $which [lreplace $masters end end $master]
        set value [{*}$measure]
        if {abs($value) < abs([lindex $best 0])} {
          set best [list $value $master]
        }
      }
      set_chain $which [lreplace $masters end end [lindex $best 1]]
    }
    set offset [{*}$measure]
    lassign [tile_arrivals] mean low high
    if {abs($offset) > 15.0} {
      error [format "tile clock: the tiles stay %+.1f ps from the top registers' mean" $offset]
    }
    puts [format "Tile clock: tiles %+.1f ps from the top registers' mean, %.1f to %.1f ps; tiles' chain %s, registers' chain %s" \
      $offset $low $high [join [masters_of tiles] " "] [join [masters_of registers] " "]]
  }

  # Report of the tiles against the top's registers on the global route
  proc report_global_route {} {
    set routed [offset global_routing]
    lassign [tile_arrivals] mean low high
    puts [format "Tile clock after global route: tiles %+.1f ps from the top registers' mean (%.1f to %.1f)" \
      $routed $low $high]
  }
}
