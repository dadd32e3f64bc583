name,figure,value
tok_tile,bench_dense_end_ns,5384
tok_tile,bench_dense_start_ns,4864
tok_tile,bench_ingest_gbytes_per_s,64
tok_tile,bench_latency_cycles,12
tok_tile,cell_area_um2,3033.28
tok_tile,core_area_um2,5543.9
tok_tile,die_area_um2,5715.94
tok_tile,excepted_endpoints,64
tok_tile,exceptions,6
tok_tile,hold_slack_ns,0.010422
tok_tile,multicycles,7
tok_tile,period_ns,1
tok_tile,power_mw,4.15793
tok_tile,setup_slack_ns,0.018806
tok_tile,synth_cells,21957
tok_tile,timed_endpoints,10348
tok_tile,wire_length_um,103410
tok_top,bench_dense_end_ns,5384
tok_top,bench_dense_start_ns,4864
tok_top,bench_ingest_gbytes_per_s,64
tok_top,bench_latency_cycles,12
tok_top,cell_area_um2,5972.43
tok_top,core_area_um2,78915.7
tok_top,die_area_um2,79629
tok_top,excepted_endpoints,3648
tok_top,exceptions,22
tok_top,hold_slack_ns,0.00498
tok_top,max_delays_ns,5
tok_top,multicycles,10
tok_top,period_ns,1
tok_top,power_mw,121.075
tok_top,setup_slack_ns,0.040264
tok_top,synth_cells,28570
tok_top,timed_endpoints,40055
tok_top,wire_length_um,374514
