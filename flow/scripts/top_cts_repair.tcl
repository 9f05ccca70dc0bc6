# Timing repair after the top's clock tree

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

# Legalize the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack at each corner
estimate_parasitics -placement
source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/4_top_clock.rpt
