name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,33799
cell_searcher,cell_area_um2,965647
cell_searcher,core_area_um2,5.40902e+06
cell_searcher,die_area_um2,5.51151e+06
cell_searcher,excepted_endpoints,14584
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.083958
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,46.2423
cell_searcher,setup_slack_ns,1.26345
cell_searcher,synth_cells,46508
cell_searcher,timed_endpoints,53277
cell_searcher,wire_length_um,3.17923e+06
