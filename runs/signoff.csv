name,figure,value
sae,bench_batch_cycles,475
sae,bench_idle_end_ns,12413
sae,bench_idle_start_ns,9412
sae,bench_quarter_end_ns,8277
sae,bench_quarter_records_per_kcycle,999
sae,bench_quarter_start_ns,84
sae,bench_records_per_kcycle,4000
sae,bench_stream_order_batch_cycles,477
sae,bench_uniform_records_per_kcycle,2593
sae,cell_area_um2,10014.3
sae,core_area_um2,352197
sae,die_area_um2,357450
sae,excepted_endpoints,732
sae,exceptions,14
sae,hold_slack_ns,0.002215
sae,max_delays_ns,1
sae,period_ns,1
sae,power_mw,230.784
sae,setup_slack_ns,0.023419
sae,synth_cells,38123
sae,timed_endpoints,51018
sae,wire_length_um,2.58082e+06
sae_tile,bench_batch_cycles,475
sae_tile,bench_idle_end_ns,12413
sae_tile,bench_idle_start_ns,9412
sae_tile,bench_quarter_end_ns,8277
sae_tile,bench_quarter_records_per_kcycle,999
sae_tile,bench_quarter_start_ns,84
sae_tile,bench_records_per_kcycle,4000
sae_tile,bench_stream_order_batch_cycles,477
sae_tile,bench_uniform_records_per_kcycle,2593
sae_tile,cell_area_um2,11608.5
sae_tile,core_area_um2,17747
sae_tile,die_area_um2,18414.2
sae_tile,excepted_endpoints,0
sae_tile,exceptions,2
sae_tile,hold_slack_ns,0.004069
sae_tile,period_ns,1
sae_tile,power_mw,12.5119
sae_tile,setup_slack_ns,0.01267
sae_tile,synth_cells,64696
sae_tile,timed_endpoints,68962
sae_tile,wire_length_um,514531
