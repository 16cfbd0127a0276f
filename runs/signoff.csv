name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,35036
cell_searcher,cell_area_um2,1.07889e+06
cell_searcher,core_area_um2,5.14435e+06
cell_searcher,die_area_um2,5.24991e+06
cell_searcher,die_aspect,1.98715
cell_searcher,excepted_endpoints,16184
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.07166
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,19.1787
cell_searcher,setup_slack_ns,1.53501
cell_searcher,synth_cells,46597
cell_searcher,timed_endpoints,62811
cell_searcher,wire_length_um,3.45472e+06
