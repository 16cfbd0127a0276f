name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,33799
cell_searcher,cell_area_um2,976588
cell_searcher,core_area_um2,5.45066e+06
cell_searcher,die_area_um2,5.55354e+06
cell_searcher,excepted_endpoints,16104
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.072364
cell_searcher,max_delays_ns,68
cell_searcher,period_ns,8
cell_searcher,power_mw,26.7325
cell_searcher,setup_slack_ns,0.177272
cell_searcher,synth_cells,42462
cell_searcher,timed_endpoints,57434
cell_searcher,wire_length_um,3.12602e+06
