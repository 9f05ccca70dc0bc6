# ECO on the routed top: hold and slew mended on the data paths, setup by
# threshold-voltage swaps, and the clock network touched only where the
# clock is the cause of a hold miss
#
# This session times the routed database on its extracted parasitics at
# both corners and chooses the changes; flow/scripts/top_eco_apply.tcl
# makes them on the routed database, places the new buffers, and routes
# only the nets that they touch. Extraction drops the detailed router's
# patches from its copy of the database, so this session writes only the
# list of changes (objects/5_4_eco_changes.tcl).
#
# In order:
# 1. Setup: LVT to SLVT swaps of the data-path cells of each endpoint
#    under ECO_SETUP_FLOOR, where the hold slack through the cell stays at
#    the margin. Swaps leave every wire valid.
# 1b. Setup: a larger drive of a data-path cell where the swaps leave an
#    endpoint under its floor. The cell is placed again.
# 2. Setup, where the data path has no more to give: the launch clock is
#    late or the capture clock early, so the clock is the cause. The hop
#    registers beside u_tile_8 are clocked late against the tile, for one.
# 3. Hold: a buffer in front of each endpoint under the margin, at the
#    endpoint, up to ECO_HOLD_CHAIN in a row while the endpoint's setup
#    slack keeps ECO_HOLD_SETUP_ROOM. The new nets have no extracted
#    parasitics here, and the net that lost a load drops its own, so the
#    data paths look faster than they will be: the estimate errs on the
#    safe side.
# 3b. Tile budgets: hold buffers at the tile pins that the tile budgets'
#    check would find under their earliest budget
#    (flow/scripts/top_eco_budgets.tcl).
# 4. Hold at endpoints without that room: the clocks leave too narrow a
#    window, so the clock is the cause, and its cells are swapped.
# 5. Slew: a buffer behind the driver of each net whose slew at a load
#    exceeds ECO_SLEW_LIMIT, placed at the driver, where the setup slack
#    through the driver has ECO_SLEW_SETUP_ROOM. The tile's lane sums
#    leave its south edge for the hop registers in the channel, and the
#    tile's output drives that wire slowly.
# Every clock-cell swap counts against ECO_MAX_SWAPS.
#
# Round 2 (ECO_ROUND=2) times round 1's routed result and mends what its
# new routes moved, with the same steps and its own hold margin. Its
# buffers are routed as round 1's are; with swaps alone it routes nothing.
#
# A clock-cell swap stays only if the total negative hold slack does not
# grow: in build B1, round 2's swaps kept the design's worst hold slack but
# took other endpoints down to it, and u_tile_0/node_sum[11] ended 8.0 ps
# beyond its budget at SS (runs/tile-budgets-2.rst).

# Read the routed database, or round 1's result
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set inputs {1 5_3_fillcell.odb 2 5_5_eco.odb}
load_design [dict get $inputs $round] 5_route.sdc

# The flow's constraints with the tree built, as in the repair after the tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Nets that carry an instance's name lose their parasitics in the SPEF reader
source $::env(TOP_SCRIPTS)/top_net_names.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr {$round > 1 ? $::env(ECO_ROUND2_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
set setup_floor $::env(ECO_SETUP_FLOOR)
set max_swaps $::env(ECO_MAX_SWAPS)
set hold_room $::env(ECO_HOLD_SETUP_ROOM)
set hold_chain $::env(ECO_HOLD_CHAIN)
set hold_cell $::env(ECO_HOLD_BUFFER)
set slew_limit $::env(ECO_SLEW_LIMIT)
set slew_cell $::env(ECO_SLEW_BUFFER)
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
source $::env(TOP_SCRIPTS)/top_eco_place.tcl

# Extracted parasitics at every corner: the stock report reads them once,
# which leaves the fast corner's hold a few ps off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
}

# Worst slack over every corner, in ps
proc worst {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# Total negative hold slack over every corner, in ps
proc hold_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}

proc corner_worst {corner min_max} {
  set slack 1e30
  foreach end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [$end slack])}]
  }
  return [sta::time_sta_ui $slack]
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s, corner %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [corner_worst $corner max] [corner_worst $corner min]]
  }
}

# The clock buffers from a clock pin back to the clock port, nearest first
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# The clock pin of the instance that owns a path's first or last pin
proc clock_pin_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  set inst [$iterm getInst]
  foreach name {CLK clk} {
    set clock [$inst findITerm $name]
    if {$clock ne "NULL"} {
      return $clock
    }
  }
  return NULL
}

proc twin {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
    return NULL
  }
  return [$::db findMaster $other]
}

report_corners "before"

# The port reference of the netlist of both levels. The port budgets count
# from the register nearest the mean clock arrival. Here the tiles are
# timed by their views, so that mean and register are the top's own; in the
# netlist of both levels the mean takes in every register of the tiles,
# each clocked at its tile's clock pin plus the tile's mean register
# latency (the view's .latency file). A later reference delays every input
# of clk, so a setup path from one gets more setup floor: the shift
# estimated here, and at least ECO_PORT_SETUP_MARGIN. In build
# closure-build-1 flat timing moved the reference 12.6 ps later at SS, and
# a path from res_ready had +14.0 ps here and -2.5 ps in the netlist of both
# levels; on the routed database of the same flow this estimate gave
# +5.5 ps, since a view's mean latency is taken at a 40 ps clock slew. A
# later reference also asks the outputs of clk to hold that much longer;
# the ECO places no buffer at a port, so that is left to the flat timing.
proc tile_registers {corner} {
  set path $::env(TILE_BUDGET_VIEWS)/vru_tile_${corner}.lib.latency
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {registers (\d+) .*mean_ps ([-0-9.]+)} $text -> count latency]} {
    error "ECO: no register count and mean latency in $path"
  }
  return [list $count $latency]
}

proc mid_arrival {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc reference_shift {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set reference ""
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    set reference $::clock_arrival::chosen($key)
  }
  if {$reference eq ""} {
    error "ECO: the constraints chose no port reference of $clock"
  }
  set shift 0.0
  foreach corner $::env(CORNERS) {
    lassign [tile_registers $corner] count latency
    set sum 0.0
    set sinks 0
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        set sum [expr {$sum + [sta::time_sta_ui [dict get $corners $corner]]}]
        incr sinks
      }
    }
    set top_sinks $sinks
    set tiles 0
    foreach tile [get_cells -quiet u_tile_*] {
      set arrival [mid_arrival [get_pins [get_full_name $tile]/clk] $clock $corner]
      if {$arrival eq ""} {
        continue
      }
      set sum [expr {$sum + $count * ($arrival + $latency)}]
      incr sinks $count
      incr tiles
    }
    set at [mid_arrival $reference $clock $corner]
    if {!$top_sinks || !$tiles || $at eq ""} {
      error "ECO: cannot place the port reference of $clock at corner $corner"
    }
    set flat [expr {$sum / $sinks}]
    puts [format "ECO port reference of %s, corner %s: %s at %.1f ps; mean over %d top registers and %d tiles of %d: %.1f ps, %+.1f ps" \
      $clock $corner [get_full_name $reference] $at $top_sinks $tiles $count $flat [expr {$flat - $at}]]
    set shift [expr {max($shift, $flat - $at)}]
  }
  return $shift
}
set port_shift [expr {max($::env(ECO_PORT_SETUP_MARGIN), [reference_shift clk])}]
puts [format "ECO: paths from the data inputs of clk get %.1f ps more setup floor" $port_shift]

set data_ports {}
foreach port [all_inputs -no_clocks] {
  lappend data_ports [get_full_name $port]
}

# Whether a path end is timed against clk and starts at a data input port
proc from_clock_input {end} {
  if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne "clk"} {
    return 0
  }
  foreach path_pin [[$end path] pins] {
    if {[get_full_name $path_pin] in $::data_ports} {
      return 1
    }
  }
  return 0
}

# The changes, in the order in which they are made
set changes {}

# Worst slack at one endpoint over every corner, in ps
proc pin_slack {pin min_max} {
  set slack 1e30
  foreach path [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
  }
  return $slack
}

# Worst hold slack of the paths through a cell's output pin, in ps
proc through_hold {pin} {
  set slack 1e30
  foreach path [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
  }
  return $slack
}

# The data-path cells of a path, each with its output pin on the path: no
# tile, and none in the clock network
proc data_cells {path} {
  set cells {}
  set seen {}
  foreach path_pin [$path pins] {
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] || $inst in $seen} {
      continue
    }
    lappend seen $inst
    lappend cells [list $inst $path_pin]
  }
  return $cells
}

# The clock cells of a path: the launch clock's cells and the capture
# clock's cells, nearest the registers first, without the cells that both
# share
proc launch_capture_cells {end} {
  set end_name [get_full_name [$end pin]]
  set pins [[$end path] pins]
  set capture_cells {}
  set capture [clock_pin_of [$end pin]]
  if {$capture ne "NULL"} {
    set capture_cells [clock_cells $capture]
  }
  # The launch: the data pin of the path, other than the endpoint, whose
  # instance has a clock pin (the launching register or tile). The path's
  # pins run through the clock network too, whose nets are clock nets.
  set launch NULL
  foreach path_pin $pins {
    set iterm [sta::sta_to_db_pin $path_pin]
    if {$iterm eq "NULL" || $iterm eq "" || [get_full_name $path_pin] eq $end_name} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set clock [clock_pin_of $path_pin]
    if {$clock ne "NULL"} {
      set launch $clock
    }
  }
  set launch_cells {}
  if {$launch ne "NULL"} {
    set launch_cells [clock_cells $launch]
  }
  set launch_only {}
  foreach inst $launch_cells {
    if {$inst ni $capture_cells} {
      lappend launch_only $inst
    }
  }
  set capture_only {}
  foreach inst $capture_cells {
    if {$inst ni $launch_cells} {
      lappend capture_only $inst
    }
  }
  return [list $launch_only $capture_only]
}

proc swap_master {inst other} {
  set original [$inst getMaster]
  $inst swapMaster $other
  return $original
}

proc record_swap {inst from to} {
  lappend ::changes [list eco_swap [$inst getName] [$from getName] [$to getName]]
}

# Setup on the data paths: LVT to SLVT swaps of the cells on the paths
# of each endpoint under the setup floor, nearest the start first. A swap
# stays where it raises the endpoint's setup slack by 0.3 ps and the hold
# slack of the paths through the cell stays at the margin or where it was.
set setup_ends {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 -endpoint_path_count 1 \
  -slack_max [expr {$setup_floor + $port_shift}]] {
  set floor [expr {[from_clock_input $end] ? $setup_floor + $port_shift : $setup_floor}]
  if {[sta::time_sta_ui [$end slack]] < $floor} {
    lappend setup_ends [list [$end pin] [get_full_name [$end pin]] [data_cells [$end path]] $floor]
  }
}
puts "ECO: [llength $setup_ends] endpoints under the setup floor of $setup_floor ps, [format %.1f $port_shift] ps more from a data input of clk"
set data_swaps 0
foreach entry $setup_ends {
  lassign $entry pin end_name cells floor
  set slack [pin_slack $pin max]
  foreach cell $cells {
    lassign $cell inst out_pin
    if {$slack >= $floor} {
      break
    }
    set other [twin $inst L SL]
    if {$other eq "NULL"} {
      continue
    }
    set hold_before [through_hold $out_pin]
    set original [swap_master $inst $other]
    set after [pin_slack $pin max]
    set hold_after [through_hold $out_pin]
    if {$after >= $slack + 0.3 && $hold_after >= min($hold_before, $margin)} {
      record_swap $inst $original $other
      incr data_swaps
      puts [format "ECO setup swap %d: %s %s to %s, %s %.1f to %.1f ps, hold through it %.1f to %.1f ps" \
        $data_swaps [$inst getName] [$original getName] [$other getName] $end_name $slack $after $hold_before $hold_after]
      set slack $after
    } else {
      $inst swapMaster $original
      puts [format "ECO setup try: %s to %s, %s %.1f to %.1f ps, hold through it %.1f to %.1f ps, undone" \
        [$inst getName] [$other getName] $end_name $slack $after $hold_before $hold_after]
    }
  }
}
report_corners "after the data paths' setup"

# Setup, where the swaps leave an endpoint under its floor and the path's
# cells are SLVT already: a larger drive of a data-path cell, of the same
# function and threshold voltage, nearest the start first. The clock gates
# of the result FIFO are clocked about 180 ps before the registers, so
# their enables from res_ready had +2.3 ps through the views on build rb's
# routed database, all SLVT (runs/closure-build-2.rst). A size stays where
# it raises the endpoint's setup slack by 0.3 ps, the design's worst setup
# slack does not fall, and the hold slack through the cell stays at the
# margin or where it was. The cell is placed again in the apply session.
proc drive_of {text} {
  if {[string index $text 0] eq "p"} {
    set text 0$text
  }
  return [string map {p .} $text]
}

proc larger_masters {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.+?)x(\d*p?\d+)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base drive suffix vt]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|TAP|DECAP)} $base]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set found {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+?)x(\d*p?\d+)(f?)_ASAP7_75t_([A-Z]+)$} [$other getName] -> other_base other_drive other_suffix other_vt]
          || $other_base ne $base || $other_vt ne $vt || [drive_of $other_drive] <= [drive_of $drive]
          || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      lappend found [list [drive_of $other_drive] $other_suffix [$other getName] $other]
    }
  }
  return [lmap entry [lsort -real -index 0 [lsort -index 1 $found]] {lindex $entry 3}]
}

# Room in a cell's row for a larger drive. Each row holds the spans of its
# placed cells other than fill; a larger drive must fit in the free sites
# beside the cell, within ECO_SIZE_MAX_MOVE, with the site on either side
# that the apply session keeps free around it. The apply session undoes a
# larger drive that the legalizer moves further (flow/scripts/top_eco_apply.tcl),
# so one without room would be chosen for nothing.
set size_rows {}
foreach row_inst [[ord::get_db_block] getInsts] {
  set row_master [$row_inst getMaster]
  if {[$row_master isBlock] || [regexp {^(FILLER|DECAP)} [$row_master getName]]} {
    continue
  }
  set row_box [$row_inst getBBox]
  dict lappend size_rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row_inst getName]]
}
set size_site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set size_reach [expr {round($::env(ECO_SIZE_MAX_MOVE) * [[ord::get_db_block] getDbUnitsPerMicron])}]

proc size_room {inst other} {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set left [expr {$x1 - $::size_reach}]
  set right [expr {$x2 + $::size_reach}]
  foreach span [dict get $::size_rows [$box yMin]] {
    lassign $span a b name
    if {$name eq [$inst getName]} {
      continue
    }
    if {$b <= $x1 && $b > $left} {
      set left $b
    } elseif {$a >= $x2 && $a < $right} {
      set right $a
    } elseif {$a < $x2 && $b > $x1} {
      return 0
    }
  }
  set need [expr {[$other getWidth] - [[$inst getMaster] getWidth] + 2 * $::size_site}]
  return [expr {($x1 - $left) + ($right - $x2) >= $need}]
}

# A larger drive that stays takes its room from the row
proc take_size_room {inst other} {
  set box [$inst getBBox]
  set rows $::size_rows
  set spans {}
  foreach span [dict get $rows [$box yMin]] {
    if {[lindex $span 2] eq [$inst getName]} {
      lset span 0 [expr {[$box xMin] - $::size_site}]
      lset span 1 [expr {[$box xMin] + [$other getWidth] + $::size_site}]
    }
    lappend spans $span
  }
  dict set ::size_rows [$box yMin] $spans
}

proc record_size {inst from to} {
  lappend ::changes [list eco_size [$inst getName] [$from getName] [$to getName]]
}

set sizes 0
foreach entry $setup_ends {
  lassign $entry pin end_name cells floor
  set slack [pin_slack $pin max]
  if {$slack >= $floor} {
    continue
  }
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  foreach cell [data_cells [$end path]] {
    lassign $cell inst out_pin
    if {$slack >= $floor} {
      break
    }
    foreach other [larger_masters $inst] {
      if {![size_room $inst $other]} {
        puts [format "ECO size try: %s to %s, no room in its row, left" [$inst getName] [$other getName]]
        continue
      }
      set hold_before [through_hold $out_pin]
      set setup [worst max]
      set original [swap_master $inst $other]
      set after [pin_slack $pin max]
      set hold_after [through_hold $out_pin]
      set new_setup [worst max]
      if {$after >= $slack + 0.3 && $new_setup >= $setup - 0.05 && $hold_after >= min($hold_before, $margin)} {
        record_size $inst $original $other
        take_size_room $inst $other
        incr sizes
        puts [format "ECO size %d: %s %s to %s, %s %.1f to %.1f ps, hold through it %.1f to %.1f ps" \
          $sizes [$inst getName] [$original getName] [$other getName] $end_name $slack $after $hold_before $hold_after]
        set slack $after
        break
      }
      $inst swapMaster $original
      puts [format "ECO size try: %s to %s, %s %.1f to %.1f ps, worst setup %.1f to %.1f ps, hold through it %.1f to %.1f ps, undone" \
        [$inst getName] [$other getName] $end_name $slack $after $setup $new_setup $hold_before $hold_after]
    }
  }
}
puts "ECO: $sizes larger drives on data paths"
report_corners "after the larger drives"

# Setup, where the data path has no more to give: the launch clock is
# late or the capture clock early, so the clock is the cause. The launch
# clock's cells go from LVT to SLVT and the capture clock's from SLVT to
# LVT, nearest the registers first; a swap stays where it raises the
# endpoint's setup slack by 0.5 ps and neither the worst hold slack nor
# the worst setup slack of the design falls.
set clock_swaps 0
foreach entry $setup_ends {
  lassign $entry pin end_name cells floor
  if {[pin_slack $pin max] >= $floor} {
    continue
  }
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  lassign [launch_capture_cells $end] launch_cells capture_cells
  set candidates {}
  foreach inst [lrange $launch_cells 0 5] {
    lappend candidates [list $inst L SL]
  }
  foreach inst [lrange $capture_cells 0 3] {
    lappend candidates [list $inst SL L]
  }
  foreach item $candidates {
    set slack [pin_slack $pin max]
    if {$slack >= $floor || $clock_swaps >= $max_swaps} {
      break
    }
    lassign $item inst from to
    set other [twin $inst $from $to]
    if {$other eq "NULL"} {
      continue
    }
    set hold [worst min]
    set setup [worst max]
    set tns [hold_tns]
    set original [swap_master $inst $other]
    set after [pin_slack $pin max]
    set new_hold [worst min]
    set new_setup [worst max]
    if {$after >= $slack + 0.5 && $new_hold >= $hold - 0.05 && $new_setup >= $setup - 0.05 && [hold_tns] >= $tns - 0.1} {
      record_swap $inst $original $other
      incr clock_swaps
      puts [format "ECO clock swap %d (setup): %s %s to %s, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
        $clock_swaps [$inst getName] [$original getName] [$other getName] $end_name $slack $after $hold $new_hold]
    } else {
      $inst swapMaster $original
      puts [format "ECO clock try (setup): %s to %s, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps, worst setup %.1f to %.1f ps, undone" \
        [$inst getName] [$other getName] $end_name $slack $after $hold $new_hold $setup $new_setup]
    }
  }
  if {[pin_slack $pin max] < $floor} {
    puts [format "ECO setup: %s stays at %.1f ps" $end_name [pin_slack $pin max]]
  }
}
report_corners "after the clock's setup"

# The hold margin of an endpoint. A hold path from a data input port gets
# ECO_PORT_HOLD_MARGIN ps more, for a port reference of the netlist of both
# levels earlier than the top's own (runs/eco-checks-1.rst).
proc end_margin {end} {
  foreach path_pin [[$end path] pins] {
    if {[get_full_name $path_pin] in $::data_ports} {
      return [expr {$::margin + $::port_margin}]
    }
  }
  return $::margin
}
set end_margin_max [expr {$margin + $port_margin}]

# Hold buffers in front of the endpoints under their margin, where the
# endpoint's setup slack has the room
set hold_ends {}
foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $end_margin_max] {
  set end_margin [end_margin $end]
  if {[sta::time_sta_ui [$end slack]] < $end_margin} {
    lappend hold_ends [list [$end pin] [get_full_name [$end pin]] $end_margin]
  }
}
puts "ECO: [llength $hold_ends] endpoints under the hold margin of $margin ps, $port_margin ps more from a data input port"
set hold_buffers 0
set clock_bound {}
foreach entry $hold_ends {
  lassign $entry pin end_name end_margin
  set hold [pin_slack $pin min]
  if {$hold >= $end_margin} {
    continue
  }
  set setup [pin_slack $pin max]
  if {[string first / $end_name] < 0 || $setup < $hold_room} {
    puts [format "ECO hold: %s at %.1f ps, %.1f ps of setup slack, left to the clock" $end_name $hold $setup]
    lappend clock_bound $end_name
    continue
  }
  set chain 0
  while {$hold < $end_margin && $chain < $hold_chain && [pin_slack $pin max] >= $hold_room} {
    set buffer [eco_hold_buffer $end_name $hold_cell]
    lappend changes [list eco_hold_buffer $end_name $hold_cell]
    incr chain
    incr hold_buffers
    set new_hold [pin_slack $pin min]
    puts [format "ECO hold buffer %d: %s before %s, hold %.1f to %.1f ps" $hold_buffers $buffer $end_name $hold $new_hold]
    set hold $new_hold
  }
  puts [format "ECO hold: %s setup %.1f to %.1f ps" $end_name $setup [pin_slack $pin max]]
}
report_corners "after the hold buffers"

# Hold buffers at the tile pins under their earliest budgets, as the tile
# budgets' check measures them
set hold_margin $margin
source $::env(TOP_SCRIPTS)/top_eco_budgets.tcl
if {$margin != $hold_margin} {
  error "ECO: the budget pass changed the hold margin from $hold_margin to $margin ps"
}
report_corners "after the budget buffers"

# Hold at the endpoints without setup room: the launch and capture
# clocks leave too narrow a window, so the clock is the cause. The capture
# clock's cells go from LVT to SLVT (an earlier capture) and the launch
# clock's from SLVT to LVT (a later launch), nearest the registers first.
# While any of these endpoints lies under its margin, for each in turn, the first swap that raises its hold slack by half a
# ps stays, if the worst hold slack of the design does not fall and the
# worst setup slack stays at its floor. Path objects go stale once a cell
# is swapped, so only pins and instances are kept across a swap.
while {[llength $clock_bound] && $clock_swaps < $max_swaps} {
  set hold [worst min]
  set setup [worst max]
  set ends {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $end_margin_max] {
    if {[get_full_name [$end pin]] ni $clock_bound || [sta::time_sta_ui [$end slack]] >= [end_margin $end]} {
      continue
    }
    lassign [launch_capture_cells $end] launch_cells capture_cells
    set candidates {}
    foreach inst [lrange $capture_cells 0 5] {
      lappend candidates [list $inst L SL]
    }
    foreach inst [lrange $launch_cells 0 3] {
      lappend candidates [list $inst SL L]
    }
    lappend ends [list [$end pin] [get_full_name [$end pin]] $candidates]
  }
  if {![llength $ends]} {
    break
  }
  set kept 0
  set tns [hold_tns]
  foreach entry $ends {
    lassign $entry pin end_name candidates
    set before [pin_slack $pin min]
    foreach item $candidates {
      lassign $item inst from to
      set other [twin $inst $from $to]
      if {$other eq "NULL"} {
        continue
      }
      set original [swap_master $inst $other]
      set after [pin_slack $pin min]
      set new_hold [worst min]
      set new_setup [worst max]
      if {$after >= $before + 0.5 && $new_hold >= $hold - 0.05 && $new_setup >= min($setup_floor, $setup)
          && [hold_tns] >= $tns - 0.1} {
        record_swap $inst $original $other
        incr clock_swaps
        puts [format "ECO clock swap %d (hold): %s %s to %s, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps, worst setup %.1f ps" \
          $clock_swaps [$inst getName] [$original getName] [$other getName] $end_name $before $after $hold $new_hold $new_setup]
        set kept 1
        break
      }
      $inst swapMaster $original
    }
    if {$kept} {
      break
    }
  }
  if {!$kept} {
    puts [format "ECO: no clock swap raises the hold slack of the %d endpoints without setup room" [llength $ends]]
    break
  }
}
report_corners "after"
foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
  -slack_max $end_margin_max] {
  set end_margin [end_margin $end]
  if {[sta::time_sta_ui [$end slack]] < $end_margin} {
    puts [format "ECO: hold stays under the margin of %.1f ps at %s, %.1f ps" $end_margin [get_full_name [$end pin]] \
      [sta::time_sta_ui [$end slack]]]
  }
}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
  -slack_max [expr {$setup_floor + $port_shift}]] {
  if {[sta::time_sta_ui [$end slack]] >= ([from_clock_input $end] ? $setup_floor + $port_shift : $setup_floor)} {
    continue
  }
  puts [format "ECO: setup stays under the floor at %s, %.1f ps" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}
puts "ECO: $data_swaps setup swaps on data paths, $sizes larger drives, $clock_swaps clock swaps, $hold_buffers hold buffers, $budget_buffers budget buffers"

# Buffers behind the drivers of nets whose slew exceeds the limit at a
# load. The new nets of step 1 count their pin loads only, so their slews
# are not judged here; they are short.
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin_name slew]} {
    continue
  }
  set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  if {![dict exists $slew_nets $net]} {
    dict set slew_nets $net [list $pin_name $slew]
  }
}
# Worst setup slack of the paths through a pin, in ps
proc through_setup {pin} {
  set slack 1e30
  foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
  }
  return $slack
}

# A net gets its buffers only where the setup slack through its driver has
# ECO_SLEW_SETUP_ROOM: in build rb2 a round-2 pair of slew buffers on
# u_sequencer.pending_read_pointer[1], chosen after the setup steps, added
# about 190 ps to the scalar's path into u_spine.hop[15].b[16], which had
# 45.6 ps through that driver, and the final report read -43.8 ps there
# (runs/closure-build-2.rst). The slack after the buffers cannot be judged
# here: the new nets and the net that lost its loads have no parasitics.
set slew_room $::env(ECO_SLEW_SETUP_ROOM)
set slew_buffers 0
set slew_left 0
dict for {net entry} $slew_nets {
  lassign $entry load slew
  set driver ""
  foreach net_pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $net_pin direction] eq "output"} {
      set driver [get_full_name $net_pin]
    }
  }
  if {$driver eq ""} {
    puts "ECO slew: $net has no driving pin, left at $slew ps at $load"
    continue
  }
  set setup [through_setup [get_pins $driver]]
  if {$setup < $slew_room} {
    incr slew_left
    puts [format "ECO slew: %s left at %s ps at %s, with %.1f ps of setup slack through its driver" $net $slew $load $setup]
    continue
  }
  set buffers [eco_slew_buffer $driver $slew_cell]
  lappend changes [list eco_slew_buffer $driver $slew_cell]
  incr slew_buffers [llength $buffers]
  puts [format "ECO slew buffers %s behind %s, %s ps at %s, %.1f ps of setup slack through it" \
    [join $buffers {, }] $driver $slew $load $setup]
}
puts "ECO: $slew_buffers slew buffers, $slew_left nets left for their setup slack"

set lists {1 5_4_eco_changes.tcl 2 5_6_eco_changes.tcl}
set out [open $::env(OBJECTS_DIR)/[dict get $lists $round] w]
puts $out "# Changes of the ECO, in order, written by flow/scripts/top_eco.tcl and"
puts $out "# made by flow/scripts/top_eco_apply.tcl"
foreach change $changes {
  puts $out $change
}
close $out
