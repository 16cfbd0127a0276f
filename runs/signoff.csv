name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,33799
cell_searcher,cell_area_um2,976310
cell_searcher,core_area_um2,5.43645e+06
cell_searcher,die_area_um2,5.53917e+06
cell_searcher,die_aspect,1.39057
cell_searcher,excepted_endpoints,16108
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.069277
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,21.0841
cell_searcher,setup_slack_ns,1.45588
cell_searcher,synth_cells,42419
cell_searcher,timed_endpoints,57446
cell_searcher,wire_length_um,3.11354e+06
cell_searcher_lowcost,bench_bin_update_cycles,5
cell_searcher_lowcost,bench_cycles,35036
cell_searcher_lowcost,cell_area_um2,1.09156e+06
cell_searcher_lowcost,core_area_um2,5.14435e+06
cell_searcher_lowcost,die_area_um2,5.24991e+06
cell_searcher_lowcost,die_aspect,1.98715
cell_searcher_lowcost,excepted_endpoints,16184
cell_searcher_lowcost,exceptions,11
cell_searcher_lowcost,hold_slack_ns,0.063945
cell_searcher_lowcost,max_delays_ns,70
cell_searcher_lowcost,period_ns,10
cell_searcher_lowcost,power_mw,19.5095
cell_searcher_lowcost,setup_slack_ns,1.46949
cell_searcher_lowcost,synth_cells,46638
cell_searcher_lowcost,timed_endpoints,62810
cell_searcher_lowcost,wire_length_um,3.46361e+06