# Timing repair after the clock tree

source $::env(TILE_SCRIPTS)/stage_report.tcl
source $::env(TILE_SCRIPTS)/tile_summary.tcl

# Move sinks off clock leaves over the fanout limit, each to the sibling
# leaf of the same clock whose driver is nearest and has room. The tree
# builder splits a gated branch into a fixed number of leaves, whatever
# the cluster size, and gave one leaf 25 flip-flops.
set block [ord::get_db_block]
set fanout_limit 24
set siblings {}
foreach net [$block getNets] {
  if {[regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> root]} {
    dict lappend siblings $root $net
  }
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  error "Clock leaf [$net getName] has no driver"
}
proc leaf_sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}
set moved 0
dict for {root nets} $siblings {
  foreach net $nets {
    set sinks [leaf_sinks $net]
    set excess [expr {[llength $sinks] - $fanout_limit}]
    if {$excess <= 0} {
      continue
    }
    lassign [leaf_driver $net] driver_x driver_y
    set by_distance [lsort -integer -decreasing -index 1 [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    foreach entry [lrange $by_distance 0 [expr {$excess - 1}]] {
      set iterm [lindex $entry 0]
      lassign [$iterm getAvgXY] found x y
      set best {}
      foreach other $nets {
        if {$other eq $net || [llength [leaf_sinks $other]] >= $fanout_limit} {
          continue
        }
        lassign [leaf_driver $other] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
          set best [list $other $distance]
        }
      }
      if {![llength $best]} {
        error "No leaf of $root has room for [[$iterm getInst] getName]"
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
      puts "Moved [[$iterm getInst] getName] from [$net getName] to [[lindex $best 0] getName]"
    }
  }
}
puts "Moved $moved clock sinks off leaves over $fanout_limit loads"

# Read the flow constraints again with the tree built, so that the port
# delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Tabulate the tile's figures after repair
estimate_parasitics -placement
write_tile_summary $::env(REPORTS_DIR)/4_tile_summary.rpt $::env(CORNERS)
report_adder_stages $::env(REPORTS_DIR)/4_stage_timing.rpt $::env(REPORTS_DIR)/4_stage_paths.rpt slow
report_clock_latency -scenes slow > $::env(REPORTS_DIR)/4_clock_latency.rpt
