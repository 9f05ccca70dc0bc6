# Tile clock diagnostics: the clock-tree database of the top with the slow
# corner's placement parasitics, and procedures that report the tiles' clock
# arrivals against the top registers' mean
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(TOP_SCRIPTS)/top_clock_tree.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set latency [tile_register_latency]

proc report_state {label} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set top {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set a [mid_arrival $pin clk slow]
    if {$a ne ""} { lappend top $a }
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set tiles {}
  foreach cell [get_cells u_tile_*] {
    dict set tiles [get_full_name $cell] [expr {[mid_arrival [get_pins [get_full_name $cell]/clk] clk slow] + $::latency}]
  }
  set values [dict values $tiles]
  puts [format "%s: top mean %.1f, tiles %.1f to %.1f (mean %.1f), setup %s hold %s" $label $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / 16.0}] \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
  return [list $mean $tiles]
}

proc tile_arrival {tile} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [expr {[mid_arrival [get_pins $tile/clk] clk slow] + $::latency}]
}

# Driver instance of the tile's clock net, if it is a buffer that CTS inserted for delay
proc delay_driver {tile} {
  set net [[$::block findITerm $tile/clk] getNet]
  foreach it [$net getITerms] {
    if {[$it isOutputSignal] && [string match delaybuf_* [[$it getInst] getName]]} {
      return [$it getInst]
    }
  }
  return ""
}

