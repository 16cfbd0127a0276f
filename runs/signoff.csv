name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,33799
cell_searcher,cell_area_um2,966794
cell_searcher,core_area_um2,5.36754e+06
cell_searcher,die_area_um2,5.46964e+06
cell_searcher,excepted_endpoints,15856
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.068801
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,22.36
cell_searcher,setup_slack_ns,1.52822
cell_searcher,synth_cells,42118
cell_searcher,timed_endpoints,56422
cell_searcher,wire_length_um,3.07085e+06
