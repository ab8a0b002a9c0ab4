name,figure,value
sample_queue,bench_backlog_samples_per_cycle,4
sample_queue,bench_drain_samples_per_cycle,4
sample_queue,bench_ingest_records_per_cycle,4
sample_queue,bench_latency_cycles,8
sample_queue,cell_area_um2,8631.87
sample_queue,core_area_um2,25363
sample_queue,die_area_um2,28080.6
sample_queue,excepted_endpoints,130
sample_queue,exceptions,9
sample_queue,hold_slack_ns,0.013681
sample_queue,max_delays_ns,1
sample_queue,period_ns,1
sample_queue,power_mw,84.4197
sample_queue,setup_slack_ns,0.016592
sample_queue,synth_cells,48465
sample_queue,timed_endpoints,47196
sample_queue,wire_length_um,488313
