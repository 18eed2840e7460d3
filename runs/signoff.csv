name,figure,value
swf_port,bench_cut_through_cycles,13
swf_port,bench_min_port_gbps,5.219
swf_port,bench_short_port_gbps,5.016
swf_port,cell_area_um2,493297
swf_port,core_area_um2,1.92128e+06
swf_port,die_area_um2,1.945e+06
swf_port,excepted_endpoints,0
swf_port,exceptions,4
swf_port,hold_slack_ns,0.063379
swf_port,period_ns,8.695
swf_port,power_mw,26.9933
swf_port,setup_slack_ns,0.170983
swf_port,synth_cells,17507
swf_port,timed_endpoints,22124
swf_port,wire_length_um,2.0091e+06
swf_top,bench_cut_through_cycles,13
swf_top,bench_min_port_gbps,5.219
swf_top,bench_short_port_gbps,5.016
swf_top,cell_area_um2,471441
swf_top,core_area_um2,9.90439e+06
swf_top,die_area_um2,9.95844e+06
swf_top,excepted_endpoints,348
swf_top,exceptions,16
swf_top,hold_slack_ns,0.101063
swf_top,max_delays_ns,8
swf_top,period_ns,8.695
swf_top,power_mw,123.104
swf_top,setup_slack_ns,0.755326
swf_top,synth_cells,16616
swf_top,timed_endpoints,23008
swf_top,wire_length_um,2.34462e+06
