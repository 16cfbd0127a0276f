name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,33799
cell_searcher,cell_area_um2,935367
cell_searcher,core_area_um2,5.36754e+06
cell_searcher,die_area_um2,5.46964e+06
cell_searcher,excepted_endpoints,15396
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.083929
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,20.2205
cell_searcher,setup_slack_ns,1.49926
cell_searcher,synth_cells,42118
cell_searcher,timed_endpoints,55352
cell_searcher,wire_length_um,2.99007e+06
