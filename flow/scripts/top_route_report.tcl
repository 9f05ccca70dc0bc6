# Top report after global route

source $::env(TOP_SCRIPTS)/top_route_repair.tcl

source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/5_top_clock.rpt
