# Top report on extracted parasitics

# Read the extracted parasitics into each corner. The stock report reads
# them once, which leaves the fast corner's hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/6_top_clock.rpt
