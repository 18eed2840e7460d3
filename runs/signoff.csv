name,figure,value
swf_top,bench_cut_through_cycles,13
swf_top,bench_min_port_gbps,5.221
swf_top,bench_short_port_gbps,5.207
swf_top,cell_area_um2,478998
swf_top,core_area_um2,1.02076e+07
swf_top,die_area_um2,1.02625e+07
swf_top,excepted_endpoints,348
swf_top,exceptions,16
swf_top,hold_slack_ns,0.114174
swf_top,max_delays_ns,8
swf_top,period_ns,8.695
swf_top,power_mw,169.116
swf_top,setup_slack_ns,0.506159
swf_top,synth_cells,17562
swf_top,timed_endpoints,14682
swf_top,wire_length_um,2.28217e+06
