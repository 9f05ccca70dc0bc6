# Timing repair after the top's clock tree

# Leaves of their own for the registers that no clock gate drives, brought
# to the gated registers' mean arrival
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Every tile and every gated group on clk at the latest of them
source $::env(TOP_SCRIPTS)/top_tile_align.tcl

source $::env(TOP_SCRIPTS)/top_register_taps.tcl
build_register_taps clk

source $::env(TOP_SCRIPTS)/top_clock_balance.tcl

# Read the flow constraints again with the tree built, so that the port
# delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing_helper -setup
# Allow hold buffers up to half the instance count. About a third of the
# 4,500 scan links need one or two, and the default share of 20% stopped
# the flow with RSZ-0060 at 4,700 buffers.
repair_timing_helper -hold -max_buffer_percent 50

# Mend what the repair left (RSZ-0064): a buffer at each load pin that
# misses hold, where its setup slack has room for one. The repair left the
# reset input's first register 42 ps short at the fast corner.
proc mend_hold {margin setup_room} {
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set items {}
    foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      lappend items [list [$end pin] [sta::time_sta_ui [$end slack]]]
    }
    set count 0
    foreach item $items {
      lassign $item pin slack
      if {[string first / [get_full_name $pin]] < 0 || [get_property $pin slack_max] < $setup_room} {
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name hold_mend_$total -net_name hold_mend_net_$total
      incr count
      incr total
    }
    estimate_parasitics -placement
    puts [format "Hold mend, round %d: %d endpoints under %.0f ps, %d buffers, worst hold now %.1f ps" \
      $round [llength $items] $margin $count [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {!$count} {
      break
    }
  }
}
mend_hold $::env(HOLD_SLACK_MARGIN) 100

# Legalize the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack at each corner
estimate_parasitics -placement
source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_top_clock.rpt
