# Setup repair after global route's legalization

# Global route's repair ends with the hold buffers' legalization and the
# incremental route of the nets that moved. In the first build with the
# tile's budget views, that left u_tile_15/node_b[0] 61.5 ps beyond its
# budget after the repair had met setup everywhere (runs/tile-budgets-2.rst).
# Repair setup once more on the routed estimate, and route the change.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "After the second setup repair: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
