# ECO on the routed top: hold mended by threshold-voltage swaps in the
# clock network, without new routing
#
# Hold repair at global route meets the margin on the router's estimate of
# each wire. Detailed routing moved some clock arrivals by more than that:
# in top-route-2 the flag_event registers (clk) were clocked 104 ps before
# the flag register (reg_clk) at the slow corner, and the path between them
# missed hold by 16 ps; the outputs of u_tile_8 missed hold into the hop
# register beside it by up to 3 ps at the fast corner.
#
# An ECO with new buffers needs new routing, and the detailed router, given
# the routed top, routed every net again (212,346 violations a fifth of the
# way through its first pass). ASAP7's LVT and SLVT cells share their
# layout but for the threshold-voltage layer, so a swap between them leaves
# every wire valid. This stage times the routed database on its extracted
# parasitics at both corners and, while the worst hold slack lies under the
# margin, tries the clock buffers of the worst endpoints, nearest the
# registers first: LVT to SLVT on the capture clock's path (an earlier
# capture) and SLVT to LVT on the launch clock's path (a later launch).
#
# Extraction drops the detailed router's patches from the database, so this
# session writes only the list of swaps (objects/5_4_eco_swaps.tcl), and
# flow/scripts/top_eco_apply.tcl applies it to 5_3_fillcell.odb (detailed
# route and fill cells) in a session of its own and writes 5_route.odb,
# which the final stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The flow's constraints with the tree built, as in the repair after the tree
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# Nets that carry an instance's name lose their parasitics in the SPEF reader
source $::env(TOP_SCRIPTS)/top_net_names.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO_SETUP_FLOOR)
set max_swaps $::env(ECO_MAX_SWAPS)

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

# The clock cells of an endpoint: the capture clock's path (LVT to SLVT, an
# earlier capture) and the launch clock's path (SLVT to LVT, a later
# launch), nearest the registers first, without the cells that both share
proc swap_candidates {end} {
  set end_name [get_full_name [$end pin]]
  set pins [[$end path] pins]
  set capture_cells {}
  set capture [clock_pin_of [$end pin]]
  if {$capture ne "NULL"} {
    set capture_cells [clock_cells $capture]
  }
  # The path's pins run from either end: the start is the one that is not
  # the endpoint
  set start [lindex $pins 0]
  if {[get_full_name $start] eq $end_name} {
    set start [lindex $pins end]
  }
  set launch_cells {}
  set launch [clock_pin_of $start]
  if {$launch ne "NULL"} {
    set launch_cells [clock_cells $launch]
  }
  set candidates {}
  foreach inst [lrange $capture_cells 0 5] {
    if {$inst ni $launch_cells} {
      lappend candidates [list $inst L SL]
    }
  }
  foreach inst [lrange $launch_cells 0 3] {
    if {$inst ni $capture_cells} {
      lappend candidates [list $inst SL L]
    }
  }
  return $candidates
}

# While the worst hold slack lies under the margin: for each of the worst
# endpoints in turn, the first swap that raises its hold slack by half a ps
# stays, if the worst hold slack of the design does not fall and the worst
# setup slack stays at its floor. Path objects go stale once a cell is
# swapped, so only pins and instances are kept across a swap.
set swaps 0
set applied {}
while {$swaps < $max_swaps} {
  set hold [worst min]
  set setup [worst max]
  if {$hold >= $margin} {
    break
  }
  set ends {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [$end pin] [get_full_name [$end pin]] [swap_candidates $end]]
  }
  set kept {}
  foreach entry $ends {
    lassign $entry pin end_name candidates
    set before [get_property $pin slack_min]
    foreach item $candidates {
      lassign $item inst from to
      set other [twin $inst $from $to]
      if {$other eq "NULL"} {
        continue
      }
      set original [$inst getMaster]
      $inst swapMaster $other
      set after [get_property $pin slack_min]
      set new_hold [worst min]
      set new_setup [worst max]
      puts [format "ECO try: %s to %s, %s %.1f to %.1f ps, worst hold %.1f ps, worst setup %.1f ps" \
        [$inst getName] [$other getName] $end_name $before $after $new_hold $new_setup]
      if {$after >= $before + 0.5 && $new_hold >= $hold - 0.05 && $new_setup >= min($setup_floor, $setup)} {
        set kept [list $inst [$original getName] [$other getName] $end_name $before $after $new_hold $new_setup]
        break
      }
      $inst swapMaster $original
    }
    if {[llength $kept]} {
      break
    }
  }
  if {![llength $kept]} {
    puts [format "ECO: no swap raises the hold slack of the %d worst endpoints" [llength $ends]]
    break
  }
  lassign $kept inst from master end_name before after new_hold new_setup
  lappend applied [list [$inst getName] $from $master]
  incr swaps
  puts [format "ECO swap %d: %s %s to %s, %s %.1f to %.1f ps, worst hold %.1f to %.1f ps, worst setup %.1f ps" \
    $swaps [$inst getName] $from $master $end_name $before $after $hold $new_hold $new_setup]
}
report_corners "after"
puts "ECO: $swaps swaps"
if {[worst min] < 0} {
  puts [format "ECO: hold still misses by %.1f ps" [worst min]]
}

set out [open $::env(OBJECTS_DIR)/5_4_eco_swaps.tcl w]
puts $out "# Threshold-voltage swaps of the ECO, written by flow/scripts/top_eco.tcl:"
puts $out "# instance, master before, master after"
foreach item $applied {
  puts $out "eco_swap [list {*}$item]"
}
close $out
