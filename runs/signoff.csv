name,figure,value
eldfell_ce,bench_chunk_cycles,4509
eldfell_ce,cell_area_um2,18139.3
eldfell_ce,core_area_um2,43764.6
eldfell_ce,die_area_um2,45627.8
eldfell_ce,excepted_endpoints,1812
eldfell_ce,exceptions,12
eldfell_ce,hold_slack_ns,0.005916
eldfell_ce,max_delays_ns,0.889
eldfell_ce,period_ns,0.889
eldfell_ce,power_mw,72.0201
eldfell_ce,setup_slack_ns,0.019549
eldfell_ce,synth_cells,102158
eldfell_ce,timed_endpoints,88757
eldfell_ce,wire_length_um,969027
eldfell_ce4,bench_chunk_cycles,2446
eldfell_ce4,cell_area_um2,23149.2
eldfell_ce4,core_area_um2,56928.7
eldfell_ce4,die_area_um2,59051.1
eldfell_ce4,excepted_endpoints,1816
eldfell_ce4,exceptions,20
eldfell_ce4,hold_slack_ns,0.004917
eldfell_ce4,max_delays_ns,0.889
eldfell_ce4,period_ns,0.889
eldfell_ce4,power_mw,90.5751
eldfell_ce4,setup_slack_ns,0.023319
eldfell_ce4,synth_cells,132825
eldfell_ce4,timed_endpoints,110975
eldfell_ce4,wire_length_um,1.19879e+06
eldfell_ce_eco,bench_chunk_cycles,4509
eldfell_ce_eco,cell_area_um2,18231.6
eldfell_ce_eco,core_area_um2,43764.6
eldfell_ce_eco,die_area_um2,45627.8
eldfell_ce_eco,excepted_endpoints,1753
eldfell_ce_eco,exceptions,12
eldfell_ce_eco,hold_slack_ns,0.004922
eldfell_ce_eco,max_delays_ns,0.889
eldfell_ce_eco,period_ns,0.889
eldfell_ce_eco,power_mw,70.7889
eldfell_ce_eco,setup_slack_ns,0.022816
eldfell_ce_eco,synth_cells,104134
eldfell_ce_eco,timed_endpoints,88694
eldfell_ce_eco,wire_length_um,952033
