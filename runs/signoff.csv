name,figure,value
ldpc_tile,bench_frame_spacing_cycles,15360
ldpc_tile,bench_latency_cycles,17080
ldpc_tile,bench_latency_spread_cycles,0
ldpc_tile,cell_area_um2,38730.1
ldpc_tile,core_area_um2,121940
ldpc_tile,die_area_um2,125038
ldpc_tile,excepted_endpoints,532
ldpc_tile,exceptions,10
ldpc_tile,hold_slack_ns,0.010212
ldpc_tile,max_delays_ns,15.6779
ldpc_tile,period_ns,0.6779
ldpc_tile,power_mw,378.986
ldpc_tile,setup_slack_ns,0.003865
ldpc_tile,synth_cells,157521
ldpc_tile,timed_endpoints,199636
ldpc_tile,wire_length_um,3.50405e+06
ldpc_tile-a0,bench_frame_spacing_cycles,15360
ldpc_tile-a0,bench_latency_cycles,17080
ldpc_tile-a0,bench_latency_spread_cycles,0
ldpc_tile-a0,cell_area_um2,38712.2
ldpc_tile-a0,core_area_um2,121940
ldpc_tile-a0,die_area_um2,125038
ldpc_tile-a0,excepted_endpoints,536
ldpc_tile-a0,exceptions,10
ldpc_tile-a0,hold_slack_ns,0.010212
ldpc_tile-a0,max_delays_ns,15.6779
ldpc_tile-a0,period_ns,0.6779
ldpc_tile-a0,power_mw,375.992
ldpc_tile-a0,setup_slack_ns,0.001289
ldpc_tile-a0,synth_cells,156029
ldpc_tile-a0,timed_endpoints,199578
ldpc_tile-a0,wire_length_um,3.50248e+06
