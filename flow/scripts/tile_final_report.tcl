# Final tile report

source $::env(TILE_SCRIPTS)/stage_report.tcl
source $::env(TILE_SCRIPTS)/tile_summary.tcl

# Annotate the extracted parasitics at each corner. The stock report reads
# them once, which leaves the fast corner's hold a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Tabulate the tile's figures on the routed tile
write_tile_summary $::env(REPORTS_DIR)/6_tile_summary.rpt $::env(CORNERS)
report_adder_stages $::env(REPORTS_DIR)/6_stage_timing.rpt $::env(REPORTS_DIR)/6_stage_paths.rpt slow

# Keep the worst setup and hold paths at each corner
set paths $::env(REPORTS_DIR)/6_worst_paths.rpt
close [open $paths w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
  }
}
report_clock_latency -scenes slow > $::env(REPORTS_DIR)/6_clock_latency.rpt
