name,figure,value
eldfell_ce,bench_chunk_cycles,4509
eldfell_ce,cell_area_um2,18183
eldfell_ce,core_area_um2,43764.6
eldfell_ce,die_area_um2,45627.8
eldfell_ce,excepted_endpoints,1744
eldfell_ce,exceptions,11
eldfell_ce,hold_slack_ns,0.004899
eldfell_ce,max_delays_ns,0.889
eldfell_ce,period_ns,0.889
eldfell_ce,power_mw,70.7443
eldfell_ce,setup_slack_ns,0.022793
eldfell_ce,synth_cells,103806
eldfell_ce,timed_endpoints,88638
eldfell_ce,wire_length_um,950847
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
