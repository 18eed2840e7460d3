name,figure,value
swf_port,bench_cut_through_cycles,13
swf_port,bench_min_port_gbps,5.219
swf_port,bench_short_port_gbps,5.016
swf_port,cell_area_um2,483006
swf_port,core_area_um2,1.92128e+06
swf_port,die_area_um2,1.945e+06
swf_port,excepted_endpoints,0
swf_port,exceptions,4
swf_port,hold_slack_ns,0.00946
swf_port,period_ns,8.695
swf_port,power_mw,26.9548
swf_port,setup_slack_ns,0.310218
swf_port,synth_cells,17507
swf_port,timed_endpoints,22124
swf_port,wire_length_um,1.98359e+06
swf_top,bench_cut_through_cycles,13
swf_top,bench_min_port_gbps,5.219
swf_top,bench_short_port_gbps,5.016
swf_top,cell_area_um2,468349
swf_top,core_area_um2,9.90439e+06
swf_top,die_area_um2,9.95844e+06
swf_top,excepted_endpoints,348
swf_top,exceptions,16
swf_top,hold_slack_ns,0.104363
swf_top,max_delays_ns,8
swf_top,period_ns,8.695
swf_top,power_mw,122.675
swf_top,setup_slack_ns,0.860359
swf_top,synth_cells,16616
swf_top,timed_endpoints,23008
swf_top,wire_length_um,2.32725e+06
