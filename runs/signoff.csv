name,figure,value
gbn_rx,bench_headers_per_cycle,2
gbn_rx,bench_nak_latency_cycles,10
gbn_rx,bench_power_from_ns,76575.4
gbn_rx,bench_power_to_ns,81695.4
gbn_rx,bench_slice_headers_per_cycle,1
gbn_rx,bench_slice_headers_per_cycle_timers,1
gbn_rx,bench_slice_headers_per_cycle_timers_unpaired,0.8811
gbn_rx,cell_area_um2,1533.77
gbn_rx,core_area_um2,51702.4
gbn_rx,die_area_um2,52217.2
gbn_rx,excepted_endpoints,526
gbn_rx,exceptions,18
gbn_rx,hold_slack_ns,0.006247
gbn_rx,max_delays_ns,1.25
gbn_rx,multicycles,4
gbn_rx,period_ns,1.25
gbn_rx,power_mw,212.525
gbn_rx,setup_slack_ns,0.05234
gbn_rx,synth_cells,7357
gbn_rx,timed_endpoints,10108
gbn_rx,wire_length_um,196476
gbn_rx-b0,bench_headers_per_cycle,2
gbn_rx-b0,bench_nak_latency_cycles,10
gbn_rx-b0,bench_power_from_ns,80750.4
gbn_rx-b0,bench_power_to_ns,85870.4
gbn_rx-b0,bench_slice_headers_per_cycle,1
gbn_rx-b0,bench_slice_headers_per_cycle_timers,1
gbn_rx-b0,bench_slice_headers_per_cycle_timers_unpaired,0.8812
gbn_rx-b0,cell_area_um2,1518.26
gbn_rx-b0,core_area_um2,51702.4
gbn_rx-b0,die_area_um2,52217.2
gbn_rx-b0,excepted_endpoints,526
gbn_rx-b0,exceptions,17
gbn_rx-b0,hold_slack_ns,0.008296
gbn_rx-b0,max_delays_ns,1.25
gbn_rx-b0,multicycles,4
gbn_rx-b0,period_ns,1.25
gbn_rx-b0,power_mw,213.853
gbn_rx-b0,setup_slack_ns,0.054279
gbn_rx-b0,synth_cells,7452
gbn_rx-b0,timed_endpoints,10348
gbn_rx-b0,wire_length_um,195638
gbn_slice,bench_headers_per_cycle,2
gbn_slice,bench_nak_latency_cycles,10
gbn_slice,bench_power_from_ns,76575.4
gbn_slice,bench_power_to_ns,81695.4
gbn_slice,bench_slice_headers_per_cycle,1
gbn_slice,bench_slice_headers_per_cycle_timers,1
gbn_slice,bench_slice_headers_per_cycle_timers_unpaired,0.8811
gbn_slice,cell_area_um2,3234.06
gbn_slice,core_area_um2,8840.15
gbn_slice,die_area_um2,9266.23
gbn_slice,excepted_endpoints,0
gbn_slice,exceptions,2
gbn_slice,hold_slack_ns,0.007879
gbn_slice,period_ns,1.25
gbn_slice,power_mw,49.28
gbn_slice,setup_slack_ns,0.08703
gbn_slice,synth_cells,20007
gbn_slice,timed_endpoints,15974
gbn_slice,wire_length_um,156052
gbn_slice-b0,bench_headers_per_cycle,2
gbn_slice-b0,bench_nak_latency_cycles,10
gbn_slice-b0,bench_power_from_ns,80750.4
gbn_slice-b0,bench_power_to_ns,85870.4
gbn_slice-b0,bench_slice_headers_per_cycle,1
gbn_slice-b0,bench_slice_headers_per_cycle_timers,1
gbn_slice-b0,bench_slice_headers_per_cycle_timers_unpaired,0.8812
gbn_slice-b0,cell_area_um2,3357.82
gbn_slice-b0,core_area_um2,8840.15
gbn_slice-b0,die_area_um2,9266.23
gbn_slice-b0,excepted_endpoints,0
gbn_slice-b0,exceptions,2
gbn_slice-b0,hold_slack_ns,0.009165
gbn_slice-b0,period_ns,1.25
gbn_slice-b0,power_mw,49.5868
gbn_slice-b0,setup_slack_ns,0.095862
gbn_slice-b0,synth_cells,20596
gbn_slice-b0,timed_endpoints,16458
gbn_slice-b0,wire_length_um,167309
