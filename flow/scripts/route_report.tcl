# Global route report

source $::env(TILE_SCRIPTS)/stage_report.tcl
source $::env(TILE_SCRIPTS)/tile_summary.tcl

# Tabulate the tile's figures on global-route parasitics
write_tile_summary $::env(REPORTS_DIR)/5_tile_summary.rpt $::env(CORNERS)
report_adder_stages $::env(REPORTS_DIR)/5_stage_timing.rpt $::env(REPORTS_DIR)/5_stage_paths.rpt slow

# Keep the worst setup and hold paths for the diagnosis
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_worst_paths.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_worst_paths.rpt
