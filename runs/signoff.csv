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
sfa_1g25,bench_snapshot_cycles,1024
sfa_1g25,cell_area_um2,7658.32
sfa_1g25,core_area_um2,36595.9
sfa_1g25,die_area_um2,37477.2
sfa_1g25,excepted_endpoints,840
sfa_1g25,exceptions,18
sfa_1g25,hold_slack_ns,0.002107
sfa_1g25,max_delays_ns,0.8
sfa_1g25,period_ns,0.8
sfa_1g25,power_mw,66.0081
sfa_1g25,setup_slack_ns,0.005007
sfa_1g25,synth_cells,48019
sfa_1g25,timed_endpoints,36408
sfa_1g25,wire_length_um,347547
sfa_1g25_eco1,bench_snapshot_cycles,1024
sfa_1g25_eco1,cell_area_um2,7616.71
sfa_1g25_eco1,core_area_um2,36595.9
sfa_1g25_eco1,die_area_um2,37477.2
sfa_1g25_eco1,excepted_endpoints,9201
sfa_1g25_eco1,exceptions,18
sfa_1g25_eco1,hold_slack_ns,0.007755
sfa_1g25_eco1,max_delays_ns,0.8
sfa_1g25_eco1,period_ns,0.8
sfa_1g25_eco1,power_mw,65.7938
sfa_1g25_eco1,setup_slack_ns,0.005044
sfa_1g25_eco1,synth_cells,51525
sfa_1g25_eco1,timed_endpoints,45194
sfa_1g25_eco1,wire_length_um,346300
sfa_eco1,bench_snapshot_cycles,1024
sfa_eco1,cell_area_um2,7558.32
sfa_eco1,core_area_um2,36595.9
sfa_eco1,die_area_um2,37477.2
sfa_eco1,excepted_endpoints,9096
sfa_eco1,exceptions,18
sfa_eco1,hold_slack_ns,0.007476
sfa_eco1,max_delays_ns,0.889
sfa_eco1,period_ns,0.889
sfa_eco1,power_mw,58.3823
sfa_eco1,setup_slack_ns,0.005007
sfa_eco1,synth_cells,51563
sfa_eco1,timed_endpoints,44870
sfa_eco1,wire_length_um,345330
