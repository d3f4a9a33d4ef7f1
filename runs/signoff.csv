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
