name,figure,value
ldpc_tile,bench_frame_spacing_cycles,15360
ldpc_tile,bench_latency_cycles,17080
ldpc_tile,bench_latency_spread_cycles,0
ldpc_tile,cell_area_um2,38733.2
ldpc_tile,core_area_um2,121940
ldpc_tile,die_area_um2,125038
ldpc_tile,hold_slack_ns,0.010212
ldpc_tile,period_ns,0.6779
ldpc_tile,power_mw,375.992
ldpc_tile,setup_slack_ns,-0.00566
