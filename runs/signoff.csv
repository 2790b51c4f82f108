name,figure,value
sae_tile,bench_batch_cycles,475
sae_tile,bench_idle_end_ns,12493
sae_tile,bench_idle_start_ns,9492
sae_tile,bench_quarter_end_ns,8355
sae_tile,bench_quarter_records_per_kcycle,999
sae_tile,bench_quarter_start_ns,162
sae_tile,bench_records_per_kcycle,4000
sae_tile,bench_stream_order_batch_cycles,477
sae_tile,bench_uniform_records_per_kcycle,2593
sae_tile,cell_area_um2,11525
sae_tile,core_area_um2,17747
sae_tile,die_area_um2,18414.2
sae_tile,excepted_endpoints,0
sae_tile,exceptions,2
sae_tile,hold_slack_ns,0.004742
sae_tile,period_ns,1
sae_tile,power_mw,12.2922
sae_tile,setup_slack_ns,-0.005137
sae_tile,synth_cells,64114
sae_tile,timed_endpoints,68956
sae_tile,wire_length_um,515922
