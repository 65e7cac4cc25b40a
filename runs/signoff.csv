name,figure,value
qdec,bench_cycles_per_round,950.5
qdec,bench_frame_reads,122
qdec,bench_frame_reads_ahead,7
qdec,bench_frame_reads_in_output,23
qdec,bench_idle_end_ns,5420.5
qdec,bench_idle_start_ns,419.7
qdec,bench_load_end_ns,130424
qdec,bench_load_start_ns,114410
qdec,bench_remote_latency_max,7
qdec,bench_remote_latency_max_tile0,7
qdec,bench_remote_latency_max_tile1,7
qdec,bench_remote_latency_max_tile2,7
qdec,bench_remote_latency_max_tile3,7
qdec,bench_remote_latency_max_tile4,7
qdec,bench_remote_latency_max_tile5,7
qdec,bench_remote_latency_max_tile6,7
qdec,bench_remote_latency_max_tile7,7
qdec,bench_remote_latency_min,7
qdec,bench_remote_latency_min_tile0,7
qdec,bench_remote_latency_min_tile1,7
qdec,bench_remote_latency_min_tile2,7
qdec,bench_remote_latency_min_tile3,7
qdec,bench_remote_latency_min_tile4,7
qdec,bench_remote_latency_min_tile5,7
qdec,bench_remote_latency_min_tile6,7
qdec,bench_remote_latency_min_tile7,7
qdec,cell_area_um2,8212.04
qdec,core_area_um2,215586
qdec,die_area_um2,219864
qdec,excepted_endpoints,340
qdec,exceptions,10
qdec,hold_slack_ns,0.005416
qdec,max_delays_ns,1
qdec,period_ns,1
qdec,power_mw,103.95
qdec,remote_latency_spread,0
qdec,setup_slack_ns,0.005701
qdec,synth_cells,44008
qdec,timed_endpoints,47412
qdec,wire_length_um,820460
qdec_tile,bench_cycles_per_round,950.5
qdec_tile,bench_frame_reads,122
qdec_tile,bench_frame_reads_ahead,7
qdec_tile,bench_frame_reads_in_output,23
qdec_tile,bench_idle_end_ns,5420.5
qdec_tile,bench_idle_start_ns,419.7
qdec_tile,bench_load_end_ns,130424
qdec_tile,bench_load_start_ns,114410
qdec_tile,bench_remote_latency_max,7
qdec_tile,bench_remote_latency_max_tile0,7
qdec_tile,bench_remote_latency_max_tile1,7
qdec_tile,bench_remote_latency_max_tile2,7
qdec_tile,bench_remote_latency_max_tile3,7
qdec_tile,bench_remote_latency_max_tile4,7
qdec_tile,bench_remote_latency_max_tile5,7
qdec_tile,bench_remote_latency_max_tile6,7
qdec_tile,bench_remote_latency_max_tile7,7
qdec_tile,bench_remote_latency_min,7
qdec_tile,bench_remote_latency_min_tile0,7
qdec_tile,bench_remote_latency_min_tile1,7
qdec_tile,bench_remote_latency_min_tile2,7
qdec_tile,bench_remote_latency_min_tile3,7
qdec_tile,bench_remote_latency_min_tile4,7
qdec_tile,bench_remote_latency_min_tile5,7
qdec_tile,bench_remote_latency_min_tile6,7
qdec_tile,bench_remote_latency_min_tile7,7
qdec_tile,cell_area_um2,6580.17
qdec_tile,core_area_um2,18196.5
qdec_tile,die_area_um2,18784.2
qdec_tile,excepted_endpoints,0
qdec_tile,exceptions,2
qdec_tile,hold_slack_ns,0.003284
qdec_tile,period_ns,1
qdec_tile,power_mw,11.1798
qdec_tile,setup_slack_ns,0.036747
qdec_tile,synth_cells,48186
qdec_tile,timed_endpoints,28532
qdec_tile,wire_length_um,289215
