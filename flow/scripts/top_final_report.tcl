# Top report on extracted parasitics

source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/6_top_clock.rpt
