name,figure,value
vru_tile,bench_cycles,374
vru_tile,bench_issue_cycles,24
vru_tile,bench_latency_cycles,39
vru_tile,cell_area_um2,2014.46
vru_tile,core_area_um2,3733.33
vru_tile,die_area_um2,4014.49
vru_tile,excepted_endpoints,0
vru_tile,exceptions,2
vru_tile,hold_slack_ns,0.010536
vru_tile,period_ns,0.889
vru_tile,power_mw,4.09503
vru_tile,setup_slack_ns,0.032229
vru_tile,synth_cells,18594
vru_tile,timed_endpoints,5390
vru_tile,wire_length_um,65616
