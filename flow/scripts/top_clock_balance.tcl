# Register clock balance

# The tree builder times each clock alone, and the core clock's tree holds
# the tiles' insertion delay, so reg_clk reaches its registers some 500 ps
# before clk reaches its own. Delay reg_clk by a chain of buffers at its
# port until the two means agree at the slow corner, so that the paths
# between the domains need no hold repair.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set port [$block findBTerm reg_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set units [$block getDbUnitsPerMicron]
set location [list [expr {double($port_x) / $units + 2.0}] [expr {double($port_y) / $units}]]

set core [mean_clock_arrival clk slow]
set register [mean_clock_arrival reg_clk slow]
puts [format "Mean clock arrival: clk %.1f ps, reg_clk %.1f ps" $core $register]

# Add stages at the port: one to learn a stage's delay, then as many as
# the gap needs, then single stages until the next would pass clk's mean
proc add_stages {port count location} {
  for {set i 0} {$i < $count} {incr i} {
    set stage [llength [get_cells -quiet reg_clk_delay_*]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
      -buffer_name reg_clk_delay_$stage -net_name reg_clk_delay_$stage
  }
  estimate_parasitics -placement
  return [mean_clock_arrival reg_clk slow]
}
set previous $register
set register [add_stages $port 1 $location]
set step [expr {max($register - $previous, 1.0)}]
set register [add_stages $port [expr {max(0, int(($core - $register) / $step) - 1)}] $location]
while {$register < $core - $step / 2 && [llength [get_cells -quiet reg_clk_delay_*]] < 80} {
  set previous $register
  set register [add_stages $port 1 $location]
  set step [expr {max($register - $previous, 1.0)}]
}
puts [format "Delayed reg_clk by %d buffers: clk %.1f ps, reg_clk %.1f ps" [llength [get_cells -quiet reg_clk_delay_*]] $core $register]
