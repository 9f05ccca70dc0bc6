# Setup and slew repair after global route's legalization

# Global route's repair ends with the hold buffers' legalization and the
# incremental route of the nets that moved. In the first build with the
# tile's budget views, that left u_tile_15/node_b[0] 61.5 ps beyond its
# budget after the repair had met setup everywhere (runs/tile-budgets-2.rst).
# Repair setup once more on the routed estimate, and route the change.
#
# Its own design repair comes before the timing repairs, so that in build B1
# place2977/A ended global route at 403.5 ps and an element port's clock
# gate enable at 358.2 ps against the design's 290 ps: repair design again
# after the setup repair, on the same estimate.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "After the second setup repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_check_types -max_slew -max_capacitance -violators
