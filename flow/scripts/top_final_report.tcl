# Top report on extracted parasitics

# Read the extracted parasitics into each corner. The stock report reads
# them once, which leaves the fast corner's hold a few ps off sign-off's.
proc read_final_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
read_final_parasitics

# Read the flow's constraints again on these parasitics, as sign-off reads
# its constraints after extraction. The port budgets count from the
# register nearest the mean clock arrival, and the written constraints of
# the flow name the register chosen when the tree was built, on estimated
# wires. On the ECO's database of top-eco-3 they left the port cmd_length[3]
# 0.4 ps of setup slack, where sign-off found 5.7 ps at worst (signoff-top-8);
# read again, they give 5.7 ps. The loads that the constraints set count
# once the parasitics are read again.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
read_final_parasitics

source $::env(TOP_SCRIPTS)/top_clock_report.tcl
write_clock_report $::env(REPORTS_DIR)/6_top_clock.rpt
