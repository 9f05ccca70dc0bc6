# Clock arrivals at global route under the platform's layer RC, under the
# resistances that rc_fit.py fitted on the routed top's signal nets, and with
# the clock nets' fitted capacitances as well. Reads the stage's database and
# routes it again with the flow's settings, since the guides file alone gives
# no parasitics (GRT-0008).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(TOP_SCRIPTS)/top_clock_tree.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
write_clock_tree $::env(REPORTS_DIR)/diag_grt_platform_tree.rpt slow
puts "platform: setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
# resistances fitted on the routed top's signal nets (kohm/um)
foreach {layer r} {M2 0.02975 M3 0.03130 M4 0.01790 M5 0.01870 M6 0.01154 M7 0.01189} {
  set_layer_rc -layer $layer -resistance $r -capacitance [dict get {M2 1.84542E-01 M3 1.53955E-01 M4 1.89434E-01 M5 1.71593E-01 M6 1.76146E-01 M7 1.47030E-01} $layer]
}
foreach via {V1 V2 V3 V4 V5 V6 V7} { set_layer_rc -via $via -resistance 0.0175 }
estimate_parasitics -global_routing
write_clock_tree $::env(REPORTS_DIR)/diag_grt_rfit_tree.rpt slow
puts "R fitted: setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
foreach {layer c} {M2 0.1901 M3 0.0938 M4 0.1420 M5 0.1205 M6 0.2234} {
  set_layer_rc -layer $layer -capacitance $c
}
estimate_parasitics -global_routing
write_clock_tree $::env(REPORTS_DIR)/diag_grt_rcfit_tree.rpt slow
puts "R and clock C fitted: setup [sta::format_time [sta::worst_slack_cmd max] 1] hold [sta::format_time [sta::worst_slack_cmd min] 1]"
