name,figure,value
rxb,bench_in_flits_per_kcycle,1000
rxb,bench_out_flits_per_kcycle,1000
rxb,bench_single_flit_latency_cycles,8
rxb,cell_area_um2,8400.24
rxb,core_area_um2,18852.6
rxb,die_area_um2,41735.8
rxb,excepted_endpoints,12
rxb,exceptions,10
rxb,hold_slack_ns,0.000972
rxb,max_delays_ns,5
rxb,period_ns,1
rxb,power_mw,131.885
rxb,setup_slack_ns,0.058391
rxb,synth_cells,41646
rxb,timed_endpoints,48198
rxb,wire_length_um,524124
