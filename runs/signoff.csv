name,figure,value
rxb,bench_in_flits_per_kcycle,1000
rxb,bench_out_flits_per_kcycle,1000
rxb,bench_single_flit_latency_cycles,8
rxb,cell_area_um2,8423.03
rxb,core_area_um2,18852.6
rxb,die_area_um2,41735.8
rxb,excepted_endpoints,12
rxb,exceptions,10
rxb,hold_slack_ns,0.004681
rxb,max_delays_ns,5
rxb,period_ns,1
rxb,power_mw,131.91
rxb,setup_slack_ns,0.043379
rxb,synth_cells,41614
rxb,timed_endpoints,48190
rxb,wire_length_um,518445
rxb2,bench_in_flits_per_kcycle,1000
rxb2,bench_lockstep_in_flits_per_kcycle,1000
rxb2,bench_lockstep_out_flits_per_kcycle,1000
rxb2,bench_out_flits_per_kcycle,1000
rxb2,bench_single_flit_latency_cycles,8
rxb2,cell_area_um2,8657.4
rxb2,core_area_um2,14750.8
rxb2,die_area_um2,35927
rxb2,die_aspect,1.48542
rxb2,excepted_endpoints,80
rxb2,exceptions,10
rxb2,hold_slack_ns,0.008125
rxb2,max_delays_ns,5
rxb2,period_ns,1
rxb2,power_mw,132.151
rxb2,setup_slack_ns,0.029996
rxb2,synth_cells,43439
rxb2,timed_endpoints,48741
rxb2,wire_length_um,506904
rxb3,bench_in_flits_per_kcycle,1000
rxb3,bench_lockstep_in_flits_per_kcycle,1000
rxb3,bench_lockstep_out_flits_per_kcycle,1000
rxb3,bench_out_flits_per_kcycle,1000
rxb3,bench_single_flit_latency_cycles,8
rxb3,cell_area_um2,9422.69
rxb3,core_area_um2,14750.8
rxb3,die_area_um2,35927
rxb3,die_aspect,1.48542
rxb3,excepted_endpoints,92
rxb3,exceptions,12
rxb3,hold_slack_ns,0.007762
rxb3,max_delays_ns,10.998
rxb3,period_ns,0.833
rxb3,power_mw,158.381
rxb3,setup_slack_ns,0.029416
rxb3,synth_cells,47487
rxb3,timed_endpoints,50362
rxb3,wire_length_um,543329
rxb_eco1,bench_in_flits_per_kcycle,1000
rxb_eco1,bench_lockstep_in_flits_per_kcycle,1000
rxb_eco1,bench_lockstep_out_flits_per_kcycle,1000
rxb_eco1,bench_out_flits_per_kcycle,1000
rxb_eco1,bench_single_flit_latency_cycles,8
rxb_eco1,cell_area_um2,8760.73
rxb_eco1,core_area_um2,18852.6
rxb_eco1,die_area_um2,41735.8
rxb_eco1,excepted_endpoints,12
rxb_eco1,exceptions,10
rxb_eco1,hold_slack_ns,0.004546
rxb_eco1,max_delays_ns,5
rxb_eco1,period_ns,1
rxb_eco1,power_mw,132.329
rxb_eco1,setup_slack_ns,0.043287
rxb_eco1,synth_cells,43500
rxb_eco1,timed_endpoints,48742
rxb_eco1,wire_length_um,534427
