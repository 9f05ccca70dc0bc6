# Placement report

source $::env(TILE_SCRIPTS)/stage_report.tcl
source $::env(TILE_SCRIPTS)/tile_picture.tcl
source $::env(TILE_SCRIPTS)/tile_summary.tcl

# Connect the supply pins of the repair buffers
global_connect

# Tabulate the tile's figures
write_tile_summary $::env(REPORTS_DIR)/3_tile_summary.rpt

# Worst path into each adder stage
report_adder_stages $::env(REPORTS_DIR)/3_stage_timing.rpt $::env(REPORTS_DIR)/3_stage_paths.rpt

# Boxes for the picture of the placed tile
write_picture_boxes $::env(REPORTS_DIR)/3_tile_picture.txt
