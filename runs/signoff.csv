name,figure,value
cell_searcher,bench_bin_update_cycles,5
cell_searcher,bench_cycles,33799
cell_searcher,cell_area_um2,978118
cell_searcher,core_area_um2,5.43645e+06
cell_searcher,die_area_um2,5.53917e+06
cell_searcher,die_aspect,1.39057
cell_searcher,excepted_endpoints,16104
cell_searcher,exceptions,11
cell_searcher,hold_slack_ns,0.069419
cell_searcher,max_delays_ns,70
cell_searcher,period_ns,10
cell_searcher,power_mw,21.1652
cell_searcher,setup_slack_ns,1.36241
cell_searcher,synth_cells,42354
cell_searcher,timed_endpoints,57428
cell_searcher,wire_length_um,3.15578e+06
cell_searcher_lowcost,bench_bin_update_cycles,5
cell_searcher_lowcost,bench_cycles,35036
cell_searcher_lowcost,cell_area_um2,1.08473e+06
cell_searcher_lowcost,core_area_um2,5.14435e+06
cell_searcher_lowcost,die_area_um2,5.24991e+06
cell_searcher_lowcost,die_aspect,1.98715
cell_searcher_lowcost,excepted_endpoints,16184
cell_searcher_lowcost,exceptions,11
cell_searcher_lowcost,hold_slack_ns,0.040222
cell_searcher_lowcost,max_delays_ns,70
cell_searcher_lowcost,period_ns,10
cell_searcher_lowcost,power_mw,18.9642
cell_searcher_lowcost,setup_slack_ns,1.62598
cell_searcher_lowcost,synth_cells,46745
cell_searcher_lowcost,timed_endpoints,62805
cell_searcher_lowcost,wire_length_um,3.44714e+06