name,figure,value
gbn_slice,bench_headers_per_cycle,2
gbn_slice,bench_nak_latency_cycles,10
gbn_slice,bench_slice_headers_per_cycle,1
gbn_slice,cell_area_um2,3090.87
gbn_slice,core_area_um2,8616.05
gbn_slice,die_area_um2,9035.37
gbn_slice,excepted_endpoints,0
gbn_slice,exceptions,2
gbn_slice,hold_slack_ns,0.009316
gbn_slice,period_ns,1.25
gbn_slice,power_mw,46.8673
gbn_slice,setup_slack_ns,0.123343
gbn_slice,synth_cells,17293
gbn_slice,timed_endpoints,16538
gbn_slice,wire_length_um,131794
