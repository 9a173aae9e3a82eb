name,figure,value
gbn_rx,bench_headers_per_cycle,2
gbn_rx,bench_nak_latency_cycles,10
gbn_rx,bench_slice_headers_per_cycle,1
gbn_rx,cell_area_um2,1513.54
gbn_rx,core_area_um2,50648.7
gbn_rx,die_area_um2,51156.7
gbn_rx,excepted_endpoints,526
gbn_rx,exceptions,17
gbn_rx,hold_slack_ns,0.007212
gbn_rx,max_delays_ns,1.25
gbn_rx,multicycles,4
gbn_rx,period_ns,1.25
gbn_rx,power_mw,201.75
gbn_rx,setup_slack_ns,0.074985
gbn_rx,synth_cells,7349
gbn_rx,timed_endpoints,10124
gbn_rx,wire_length_um,192373
gbn_slice,bench_headers_per_cycle,2
gbn_slice,bench_nak_latency_cycles,10
gbn_slice,bench_slice_headers_per_cycle,1
gbn_slice,cell_area_um2,3100.9
gbn_slice,core_area_um2,8616.05
gbn_slice,die_area_um2,9035.37
gbn_slice,excepted_endpoints,0
gbn_slice,exceptions,2
gbn_slice,hold_slack_ns,0.005886
gbn_slice,period_ns,1.25
gbn_slice,power_mw,46.8469
gbn_slice,setup_slack_ns,0.155307
gbn_slice,synth_cells,17351
gbn_slice,timed_endpoints,16538
gbn_slice,wire_length_um,133230
