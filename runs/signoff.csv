name,figure,value
sfa,bench_snapshot_cycles,1024
sfa,cell_area_um2,7578.22
sfa,core_area_um2,36595.9
sfa,die_area_um2,37477.2
sfa,excepted_endpoints,840
sfa,exceptions,18
sfa,hold_slack_ns,0.003806
sfa,max_delays_ns,0.889
sfa,period_ns,0.889
sfa,power_mw,58.7014
sfa,setup_slack_ns,0.014694
sfa,synth_cells,48019
sfa,timed_endpoints,36204
sfa,wire_length_um,346960
