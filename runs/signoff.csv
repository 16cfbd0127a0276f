name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,29959
cell_searcher,cell_area_um2,1.15762e+06
cell_searcher,core_area_um2,5.78953e+06
cell_searcher,die_area_um2,5.89555e+06
cell_searcher,excepted_endpoints,16946
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.090374
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,52.7637
cell_searcher,setup_slack_ns,1.48129
cell_searcher,synth_cells,57285
cell_searcher,timed_endpoints,63974
cell_searcher,wire_length_um,3.65905e+06
