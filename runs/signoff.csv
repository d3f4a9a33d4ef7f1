name,figure,value
eldfell_ce,bench_chunk_cycles,4509
eldfell_ce,cell_area_um2,18774.7
eldfell_ce,core_area_um2,43764.6
eldfell_ce,die_area_um2,45627.8
eldfell_ce,excepted_endpoints,372
eldfell_ce,exceptions,11
eldfell_ce,hold_slack_ns,0.006053
eldfell_ce,max_delays_ns,0.889
eldfell_ce,period_ns,0.889
eldfell_ce,power_mw,72.1791
eldfell_ce,setup_slack_ns,0.028147
eldfell_ce,synth_cells,103806
eldfell_ce,timed_endpoints,87958
eldfell_ce,wire_length_um,932034
