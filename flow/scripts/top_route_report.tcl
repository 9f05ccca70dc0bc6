# Top report after global route

# The tiles against the top registers' mean on the global route's wires
# (flow/scripts/top_tile_clock.tcl)
source $::env(TOP_SCRIPTS)/top_clock_tree.tcl
source $::env(TOP_SCRIPTS)/top_tile_clock.tcl
tile_clock::report_global_route

source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/5_top_clock.rpt
