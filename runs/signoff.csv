name,figure,value
sfa,bench_snapshot_cycles,1024
sfa,cell_area_um2,7612.39
sfa,core_area_um2,36595.9
sfa,die_area_um2,37477.2
sfa,excepted_endpoints,840
sfa,exceptions,18
sfa,hold_slack_ns,0.00279
sfa,max_delays_ns,0.889
sfa,period_ns,0.889
sfa,power_mw,58.6555
sfa,setup_slack_ns,0.005019
sfa,synth_cells,48019
sfa,timed_endpoints,36214
sfa,wire_length_um,349768
