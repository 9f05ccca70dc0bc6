name,figure,value
vru_tile,bench_cycles,374
vru_tile,bench_issue_cycles,24
vru_tile,bench_latency_cycles,39
vru_tile,cell_area_um2,2023.92
vru_tile,core_area_um2,3502.74
vru_tile,die_area_um2,3774.87
vru_tile,excepted_endpoints,0
vru_tile,exceptions,2
vru_tile,hold_slack_ns,0.00896
vru_tile,period_ns,0.889
vru_tile,power_mw,4.06546
vru_tile,setup_slack_ns,0.027925
vru_tile,synth_cells,18594
vru_tile,timed_endpoints,5390
vru_tile,wire_length_um,66906.1
vru_top,bench_cycles,374
vru_top,bench_issue_cycles,24
vru_top,bench_latency_cycles,39
vru_top,cell_area_um2,3619.15
vru_top,core_area_um2,84522
vru_top,die_area_um2,86195.4
vru_top,excepted_endpoints,0
vru_top,exceptions,2
vru_top,hold_slack_ns,0.002588
vru_top,period_ns,0.889
vru_top,power_mw,76.381
vru_top,setup_slack_ns,0.006819
vru_top,synth_cells,10653
vru_top,timed_endpoints,24940
vru_top,wire_length_um,365673
