# Timing repair after the clock tree

source $::env(TILE_SCRIPTS)/stage_report.tcl
source $::env(TILE_SCRIPTS)/tile_summary.tcl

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
