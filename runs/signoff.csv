name,figure,value
swf_port,bench_cut_through_cycles,13
swf_port,bench_min_port_gbps,5.219
swf_port,bench_short_port_gbps,5.016
swf_port,cell_area_um2,485033
swf_port,core_area_um2,1.92128e+06
swf_port,die_area_um2,1.945e+06
swf_port,excepted_endpoints,0
swf_port,exceptions,4
swf_port,hold_slack_ns,0.044465
swf_port,period_ns,8.695
swf_port,power_mw,27.0857
swf_port,setup_slack_ns,0.526849
swf_port,synth_cells,17520
swf_port,timed_endpoints,22124
swf_port,wire_length_um,2.01293e+06
swf_top,bench_cut_through_cycles,13
swf_top,bench_min_port_gbps,5.219
swf_top,bench_short_port_gbps,5.016
swf_top,cell_area_um2,457298
swf_top,core_area_um2,1.02076e+07
swf_top,die_area_um2,1.02625e+07
swf_top,excepted_endpoints,348
swf_top,exceptions,16
swf_top,hold_slack_ns,0.102126
swf_top,max_delays_ns,8
swf_top,period_ns,8.695
swf_top,power_mw,152.63
swf_top,setup_slack_ns,0.403213
swf_top,synth_cells,17571
swf_top,timed_endpoints,22388
swf_top,wire_length_um,2.36187e+06
