# Top clock tree report

# Arrival of each clock at its sinks at one corner, midway between early
# and late as the port budgets count it: the top's registers by group, and
# each tile's registers as the arrival at its clock pin plus the tile's
# mean register latency (TILE_LATENCY)
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

proc tile_register_latency {} {
  set channel [open $::env(TILE_LATENCY)]
  set text [read $channel]
  close $channel
  if {![regexp {mean_ps ([0-9.]+)} $text -> latency]} {
    error "No mean register latency in $::env(TILE_LATENCY)"
  }
  return $latency
}

proc mid_arrival {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc sink_group {name} {
  foreach {pattern group} {u_spine.hop* hop u_spine.element_port* element scan_lockup* lockup u_sequencer* sequencer
    u_regs* registers u_fifo* fifo u_result_fifo* fifo u_reset_pipe* reset} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

proc write_clock_tree {path corner} {
  set latency [tile_register_latency]

  # Bring the arrivals up to date once
  sta::worst_slack_cmd max
  set channel [open $path w]
  puts $channel [format "Clock arrivals at corner %s, ps, midway between early and late; tiles: clock pin plus %.1f ps" $corner $latency]
  puts $channel [format "%-8s %-10s %8s %8s %8s %8s" clock group sinks min mean max]
  set tile_lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups [dict create]
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
      set arrival [mid_arrival $pin $name $corner]
      if {$arrival eq ""} continue
      dict lappend groups [sink_group [get_full_name [$pin instance]]] $arrival
      dict lappend groups top $arrival
      dict lappend groups all $arrival
    }
    foreach tile [get_cells -quiet u_tile_*] {
      set arrival [mid_arrival [get_pins [get_full_name $tile]/clk] $name $corner]
      if {$arrival eq ""} continue
      dict lappend groups tiles [expr {$arrival + $latency}]
      dict lappend groups all [expr {$arrival + $latency}]
      lappend tile_lines [format "%-8s %-10s %8.1f" $name [get_full_name $tile] [expr {$arrival + $latency}]]
    }
    dict for {group arrivals} $groups {
      set sorted [lsort -real $arrivals]
      puts $channel [format "%-8s %-10s %8d %8.1f %8.1f %8.1f" $name $group [llength $arrivals] [lindex $sorted 0] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end]]
    }
  }
  puts $channel [format "%-8s %-10s %8s" clock tile registers]
  foreach line $tile_lines {
    puts $channel $line
  }
  close $channel
  puts "Wrote the clock tree report to $path"
}
